010: clock slew at the weight macros' leaves, scan chain ends and the reset port buffers
=======================================================================================

Run 008 failed sign-off's clock check on 43 register clock pins in the
store's pin channels (72.1 ps at typical against 60), and the flow's own
extraction read -13.1 ps at ``scan_out[15]`` and -1.7 ps at ``fft_ready``
on the build of ef68ae9. Both changes below were built from a clean folder
(``make finish``, 6 threads, about 3 minutes) at dbd8906, with the denser
power grid that was then being edited in the working tree, so the outline,
the turned south row and the grid of that work are in this layout too.
Sign-off ran ``--only clocks,electrical,slack`` on it (16 minutes).

Clock slew
----------

The slow pins were traced on the routed database of the last CI build,
with the typical libraries and the flow's extraction. All seven leaves over 50 ps were
leaves that a weight macro's clock pin had been hung on after the tree
was built, and one of them had two:

.. code-block:: text

   clknet_leaf_35_u_wstore__11161_: fanout 17, driver BUFx4_ASAP7_75t_L, wire 13.8 um, worst 77.1 ps
   clknet_leaf_160_u_wstore__11161_: fanout 41, driver BUFx12f_ASAP7_75t_L, wire 55.8 um, worst 70.4 ps
   clknet_leaf_104_u_wstore__11161_: fanout 42, driver BUFx12f_ASAP7_75t_L, wire 53.0 um, worst 54.1 ps

The worst of them has only 13.8 um of wire. The macro's clock pin loads
25 fF, as much as about 40 register clock pins, and the tree had sized
each leaf without it. That is why a lower slew aim did not
help. The clock tree stage now swaps the driver of every leaf that takes
a macro clock pin to a BUFx16f, or to a BUFx24 where two macros share
the leaf (12 leaves, all with one macro, in this build).

Scan chain ends and port paths
------------------------------

The last flop of the AXI chain was ``u_axi.req_wdata[0]``, about 18 um from
its pin. Its output also feeds the core, and hold repair had put two buffers
on the net ahead of the split to the port, then two more on the port's
branch, so the path carried 184 ps of buffers at the slow corner behind a
clock that arrives 31 ps after the core's mean. The stitch now moves the
flop nearest each ``scan_out`` pin to the end of its chain. The AXI chain
now ends at ``u_axi.s_axi_bvalid``, whose path to the pin has the port
buffer and one hold buffer. This cures the miss for this floorplan, but
note that the order picks the end by distance and not by the hold padding
of the flop's other loads.

``fft_ready`` got no change of its own. In this build its path holds the
register (now SLVT), an inverter and the port buffer, with no hold buffer,
and passes with 99.6 ps.

Port buffers
------------

Sign-off's electrical check on this build reports
``0 ports meet logic with no buffer or pad between``. The dont_touch that
the clock tree stage puts on the port buffers holds through setup repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Clock-pin slew at typical (sign-off)
     - 72.1 ps, 43 pins over 60 (run 008)
     - 39.6 ps, none over
   * - Port registers against the mean arrival, ``clk`` at SS (sign-off)
     - 19.1 ps (run 008)
     - 23.3 ps, bound 30
   * - ``scan_out[15]`` setup at SS (flow's extraction)
     - -13.1 ps (ef68ae9)
     - +42.9 ps
   * - ``fft_ready`` setup at SS (flow's extraction)
     - -1.7 ps (ef68ae9)
     - +99.6 ps
   * - Setup at SS, TT, FF (sign-off)
     - +17.5, +87.0, +121.8 ps (run 008)
     - -0.9, +74.6, +109.9 ps
   * - Hold at FF, SS, TT (sign-off)
     - +2.0, +8.6, +9.2 ps (run 008)
     - +4.9, +24.0, +14.9 ps
   * - Ports without a buffer (sign-off)
     - 2, ``rst_n`` and ``axi_rst_n`` (run 008)
     - 0
   * - Global route overflow, router violations
     - 39 tracks, 0 (run 008)
     - 47 tracks, 0

The rows of the clock slew, the port buffers and the two flow misses left
signoff/pending, and the clock and electrical checks then have nothing
open.

What failed and what was not checked
------------------------------------

Setup at SS failed at sign-off by 0.9 ps on seven FFT inputs, all into
``u_input.capture_data`` (3.7 ps in all)::

   fail setup/func/SS: -0.000922 ns (at least 0), fft_data[53] to u_input.capture_data[53]$_DFF_P_/D; 7 of 43892 endpoints miss

Each of these paths carries the port buffer and five hold buffers, and the
capture register is clocked 43 ps before the reference pin of the mean
arrival. The flow's extraction reads +8.5 ps there. A control build with
the clock tree stage as it was before this run, and otherwise the same
inputs, read +3.9 ps on the same group of registers in the flow, so the stronger
macro leaves did not cause the miss. That control build stopped at its
route check on one hold end at -1.3 ps and was not signed off. The miss
belongs to the FFT capture budget and the new floorplan, and it stands
open here.

The global route overflow of this build (47 tracks) is above the figure
that signoff/pending lists for the turned south row (13 tracks), because
this build also took the grid edits that were still in progress. The
remaining sign-off checks (IR drop, DRC, LVS and the rest) were not run
on this build.
