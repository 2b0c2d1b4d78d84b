015: whole sign-off of the recovered layout, SIGNOFF PASS
=========================================================

``make signoff THREADS=8 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--record`` rebuilds
the block from an empty build folder, runs the hold ECO and the leakage
recovery, then the whole sign-off command in both modes at SS, TT and FF
on the recovered layout (``-D stage=recover``), then the project's own
checks and the hand-off views.

First attempt, commit 6b73ff2
-----------------------------

The command failed on one item. Every other check passed, DRC, LVS, IR
drop, gate simulation, mutants and frozen among them.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 905 s
           fail slew/func/SS: 1 pins over; worst hold16775/Y 0.3246 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst hold16775/Y 0.3246 ns (at most 0.32)
   SIGNOFF FAIL dcmb (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

``hold16775`` is a BUFx2 that the flow's hold repair had inserted. The
recovery had moved it from SLVT to RVT, since setup through it stayed at
+228.5 ps, and the weaker drive lengthened the edge on its net past the
kit's 320 ps limit. The flow's own
report of the recovered stage showed the pin at 330.2 ps, but the stage
check read only slack, overflow and the router's markers, so the stage
passed.

Fix (4a9451b): the stage check now fails a routed stage on any slew,
capacitance or fanout violation that signoff/pending does not list (on
this layout it failed as it should: ``max slew: 1 pins over the limit``).
The recovery measures the slew on every pin of the nets a cell drives
after each swap and refuses a swap that lifts it above 300 ps and above
what it was, and the stage fails if the count of slew, capacitance or
fanout violations rises. With the ceiling set to 1000 ps the same script
stopped with ``recover: ERROR electrical violations rose from 0 to 1``.
With 300 ps the two hold buffers near the limit (``hold16737``,
``hold16775``) go from SLVT to LVT instead of RVT, and the cell counts,
worst setup and worst hold of the stage stay as before:

.. code-block:: text

   recover: before: worst setup 22.32 ps, worst hold 4.04 ps, 0 slew, capacitance or fanout violations
   recover: 8394 cells swapped, 976 kept, 2 swaps refused for slew
   recover: after: worst setup 22.32 ps, worst hold 4.04 ps, 0 slew, capacitance or fanout violations

Second attempt, commit a2e24fe
------------------------------

The flow's inputs are those of 4a9451b. The run took 51 minutes: 8 for
the flow from synthesis to the recovered layout on 8 threads, 41 for
sign-off on 5 cores (its last check ended at 2,467 s) and the rest for the
own checks and the hand-off views.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 64 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 360 s
   PASS  frozen       7 of 7 items passed, 369 s
   PASS  macros       11 of 11 items passed, 463 s
   PASS  crossings    4 of 4 items passed, 465 s
   PASS  coverage     3 of 3 items passed, 490 s
   PASS  lvs          7 of 7 items passed, 539 s
   PASS  bench        12 of 12 items passed, 876 s
   PASS  electrical   13 of 13 items passed, 1014 s
   PASS  parasitics   3 of 3 items passed, 1016 s
   PASS  slack        36 of 36 items passed, 1020 s
   PASS  corners      11 of 11 items passed, 1020 s
   PASS  power        4 of 4 items passed, 1103 s
   PASS  rtl          6 of 6 items passed, 1205 s
   PASS  ir           2 of 2 items passed, 1419 s
   PASS  routing      6 of 6 items passed, 1614 s
   PASS  gatesim      16 of 16 items passed, 1661 s
   PASS  exceptions   3 of 3 items passed, 1783 s
   PASS  constrained  19 of 19 items passed, 1784 s
   PASS  clocks       16 of 16 items passed, 1784 s
   PASS  sdc          21 of 21 items passed, 1784 s
   PASS  mutants      2 of 2 items passed, 2360 s
   PASS  drc          3 of 3 items passed, 2467 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dcmb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures of the second attempt (sign-off's own, but the clock tree figures
from ``make clock-tree`` on the same layout and its extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Worst setup, func
     - +28.6 ps (``fft_data[51]``)
     - +90.3 ps
     - +122.5 ps
   * - Worst hold, func and shift
     - +21.7 ps
     - +11.5 ps
     - +3.1 ps (``scan_in[2]`` to a scan input)
   * - Worst output hold
     - +93.9 ps
     - +66.3 ps
     - +44.8 ps
   * - Worst setup, shift at 200 MHz
     - +682 ps
     - +699 ps
     - +706 ps
   * - Worst slew of a signal pin (limit 320 ps)
     - 290.9 ps
     - 240.2 ps
     - 224.6 ps
   * - Port register skew to the mean, ``clk`` (limit 36.6 ps)
     - 13.7 ps
     - 13.0 ps
     - 13.1 ps
   * - ``clk`` insertion min / mean / max, skew
     - 310.3 / 323.4 / 373.0 ps, 62.7 ps
     -
     - 189.9 / 201.1 / 231.3 ps, 41.4 ps
   * - ``axi_clk`` insertion mean, skew
     - 369.2 ps, 1.5 ps
     -
     - 207.1 ps, 1.5 ps

Static IR drop 1.50% on VDD and 1.45% on VSS (limit 3%); power 100.7 mW
at TT on the workload; clock slew at TT 36.5 ps (limit 60 ps); DRC passed
on the deck's 258 rules (the markers of rules that sign-off does not
judge were not counted in this run); LVS, routing, equivalence and frozen (no change to
ports, clock tree, logic, placement, pins or outline against the finished
layout) pass; coverage 99.8% of lines and branches; mutants 30 of 30 and
19 of 20. The power, IR and macro timing figures rest on the macros'
typical views and are estimates.

Own checks on the same build: four-state simulation with no unknown
control output after reset (RTL and synthesized netlist), scan shift
through all 16 chains (20,708 flops, 5,120 bits, no mismatch), starting
utilization 63.2%, and:

.. list-table::
   :header-rows: 1

   * - Figure
     - Finished layout
     - Recovered layout (signed off)
   * - SLVT / RVT / LVT share of standard cells
     - 4.9 / 87.5 / 7.6%
     - 1.0 / 96.4 / 2.6%
   * - Leakage at TT, total
     - 2,159.8 uW
     - 2,105.6 uW
   * - Leakage at TT, standard cells
     - 97.4 uW
     - 43.2 uW
   * - Leakage at TT, macros
     - 2,062.4 uW
     - 2,062.4 uW

The global route's overflow of 14 tracks stays open (signoff/pending); the
detailed router left no violation.

At commit 40c7a1a the three last stages write their netlists through one
shared procedure. Rebuilt from the route stage of this build, the finish,
ECO and recovered DEFs and netlists were byte-identical to those signed
off here, so the figures above stand for that commit too.
