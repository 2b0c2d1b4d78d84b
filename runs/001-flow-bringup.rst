001: flow bring-up before the RTL
=================================

The layout scripts were first run on a throwaway top with the real ports,
the 16 macros behind the project's wrappers, two clock gates per lane and
about 22,000 cells of stand-in logic, while the RTL was being written. The
top was never committed. Three things were decided on it.

The grid left the rail next to each weight macro without a via up over two
strap pitches, because the macro grid's halo (1.08 um) was as wide as the
row keep-out, so the core M5 straps stopped short of the first row. The
grid builder named all six such rails.

The macro grid now stops at 0.54 um, inside the row keep-out, and the
warning is gone.

Placement repair spent its first rounds on the SE pins: the layout
constraints leave ``scan_en`` free, and with half a cycle of input delay the
enable tree could not reach 2,000 flops in time (worst endpoint
``dm_data[18]/SE`` at -86 ps in round 1). ``scan_en`` changes cycles ahead
of the edge that it concerns, so it now has no input delay and its tree the
whole cycle.

The early sign-off run failed its sdc check: no port entry gave budgets for
the scan ports, nor for any port in shift mode. The configuration now gives
the scan chain ends half a core cycle in both modes, and the functional
ports their functional budgets in shift.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Rails beside a macro without a via up
     - 6
     - 0
   * - Worst SE endpoint in the first repair round
     - -86.6 ps
     - no SE endpoint among the failing
   * - Early sign-off, sdc
     - 17 of 21 items
     - 21 of 21 items

Not checked here: anything of the real design's timing or congestion,
which run 002 covers.
