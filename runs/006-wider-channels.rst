006: wider pin channels, a balanced AXI clock and the first clean route
=======================================================================

The pin channels went from 16.2 to 18 um, the most that the floorplan check
allows. The weight rows grew from 252.4 to 257.8 um and the west part of
the core shrank by as much, to 86 um. The outline, the utilization and
the band between the rows stayed as they were. The global route's overflow
fell from 1,276 to 444 tracks, its tightest gcell from 134% to 116%, and
the router's violations from 211 to three, all at one pin of a buffer
macro. Three other faults then showed, one after the other.

The chain at the root of ``axi_clk`` had been balanced at the slow corner
alone. Buffers scale more from the fast to the slow corner than the tree of
``clk``, much of whose delay is wire, and at the fast corner the AXI
registers were clocked 31 ps before the core's. Hold repair padded the
paths between the two clocks, and at the slow corner the padding cost 28 ps
of setup on ``scan_out[15]`` and 15 ps from the AXI request toggle to the
registers that capture the address. The chain is now of LVT buffers and is
balanced at the fast corner, where hold is decided. With 15 buffers the
AXI registers are clocked 3 ps ahead of the core's at the fast corner and
32 ps after them at the slow one, which the setup paths between the clocks
can afford.

The router's last violations were shorts to VDD at pins of the buffer
macros. About 50 pins of each buffer macro lie in line with one of its M4
supply stripes, 24 nm short of it, and where the router came down onto
such a pin from M5 the via's M4 enclosure touched the stripe. A V4 blockage
0.2 um either side of each buffer macro's pin edge now makes the router
enter every pin on M4 from outside the macro, and no violation is left.

Hanging the weight macros one level above their leaf, to clock them before
their word registers, was tried and dropped. It saved hold buffers on the
macro inputs but added more on the read data, 10,442 in all against 7,905.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Channels of 18 um
     - And the AXI clock balanced at the fast corner, V4 blockage
   * - Global route overflow, tracks (edges)
     - 1,276 (1,081)
     - 444 (443)
     - 434 (431)
   * - Tightest gcell
     - 134%
     - 116%
     - 116%
   * - Router violations
     - 211
     - 3
     - 0
   * - Setup, slow corner, extracted
     - -2.3 ps
     - -27.9 ps
     - +16.5 ps
   * - Hold, fast corner, extracted
     - met
     - -3.1 ps
     - +1.7 ps
   * - Hold buffers at the tree
     - 9,381
     - not kept
     - 7,925
   * - Cell area, utilization
     - 49,825 um2, 68%
     - 49,652 um2, 68%
     - 49,674 um2, 68%

Timing here is the flow's own, on extracted parasitics at the slow and fast
corners with the flow SDC. The worst setup paths are now the FFT inputs
into their capture registers (+16.5 ps). The route from the placed
database to the routed one takes under three minutes on eight threads, of
which detailed routing is 36 s.

The global route still ends with 434 tracks over the capacity left after
the 15% cut, one track on most edges, and the router clears them. The
crowding has moved to the mouths of the south row's channels and to the
die's margin under them. The tools' log excerpts keep the router's lines of
each step.

Not checked here: sign-off, the shift mode on its own constraints, IR drop
and the GDS.
