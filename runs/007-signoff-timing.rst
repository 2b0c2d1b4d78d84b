007: sign-off's timing of the first clean route, and global routes without overflow
===================================================================================

Sign-off's timing, clock and electrical checks ran on the finished layout
of run 006 (``--only slack,electrical,clocks``, 20 minutes on a loaded
machine). Setup passed with 27.6 ps, better than the flow's own 16.5 ps,
and the port registers passed the 30 ps bound on the mean arrival. Three
items failed:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``hold/func/FF``, ``hold/shift/FF``
     - -5.4 ps, 6 endpoints
     - ``scan_in[7]`` to the scan input of a lane register. The flow's
       extraction had +1.7 ps there, so sign-off reads about 7 ps less.
   * - ``slew/func/TT``, ``slew/shift/TT``
     - 61.9 ps against 60, 18 pins
     - One leaf of the store's word registers in the south row's first
       channel. The tree aimed at 60 ps at the slow corner.
   * - ``port_buffers``
     - 63 ports
     - The AXI inputs, ``dm_ready`` and both resets went straight into
       logic.

The fixes: the hold margin of the repair on global routes went from 5 to
10 ps, the tree's slew aim from 60 to 45 ps, and the clock tree stage now
puts a buffer on every port that meets logic rather than a buffer or a
register (185 ports, since outputs driven by logic count too).

The route stage also gained the rule that detailed routing starts only
from global routes without overflow. It reads the overflow from the
congestion report of the last global route. Run 006 had routed clean with
434 tracks over the capacity left by a 15% cut on every layer, all of them
on edges that still had free tracks, so that cut holds back more than the
router needs. The crowding lies on the horizontal edges at the pin edges
of the south row's second channel and in the die's margin below it, and
M6 carries the horizontal routes over the macros. The cut was first eased
on M5 to M7, which carry through routes only, and then on M2 to M4:

.. list-table::
   :header-rows: 1

   * - Cut on M2 to M4, M5 to M7
     - Overflow, tracks
     - Setup on global routes
     - Stage
   * - 15%, 15% (run 006 with port buffers)
     - 412
     - +1.3 ps extracted after routing
     - routed clean before the rule
   * - 15%, 5%
     - 34
     - +9.5 ps
     - stopped before detailed routing
   * - 10%, 5%, slew aim 45 ps
     - 16
     - +4.1 ps
     - stopped before detailed routing
   * - 5%, 5%
     - 12
     - +4.2 ps
     - stopped before detailed routing

Easing the cut further only moved the last tracks. What is left lies on
gcell edges of 1 to 8 tracks that straddle a macro's pin edge in the
south row's second channel, and on M6 over the macro beside it, where the
read data of the outer pairs cross to the row select. No capacity setting
removes that demand. The cut went back to 15% on M2 to M4, where the router
needs room at the pins, and stays at 5% on M5 to M7. The overflow is listed
in signoff/pending with its figure, and the route stage proceeds on such a
listed overflow only. The cure is to turn the south row over (MX and R180),
so that its read pins face the band like the north row's, which the plan's
rule of R0 and MY for the macros does not allow yet.

The first ``make signoff`` then stopped at the route stage's check on two
paths between the clocks, -0.3 ps at ``scan_out[15]`` and -0.2 ps at the
capture of AXI write data. Both had +4 ps on the global routes. The repair
on global routes now keeps 10 ps of setup, and the second build passed
every stage check:

.. list-table::
   :header-rows: 1

   * - Figure, flow's own extraction
     - Run 006
     - Sign-off build
   * - Setup, slow corner
     - +16.5 ps
     - +1.9 ps (``scan_out[15]``)
   * - Hold, fast and slow corners
     - +1.7 ps, met
     - +3.1 ps, +9.1 ps
   * - Global route overflow
     - 434 tracks (cut 15% everywhere)
     - 39 tracks (15% and 5%), pending
   * - Router violations
     - 0
     - 0
   * - Ports buffered
     - none
     - 185
   * - Standard cells (taps and fill apart), area
     - 92,779, 49,674 um2
     - 91,907, 49,617 um2

The setup figure of the build fell because the AXI registers are now
clocked 26 ps after the core's at the slow corner, and the worst paths are
those between the two clocks. The RTL of the weight store also changed
between the two builds. Not checked here: the whole sign-off run, which
the next record covers.
