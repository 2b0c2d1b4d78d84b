019: release sign-off at commit 55c1361
=======================================

The commits after run 017 changed no RTL and nothing that the flow's
stages up to the recovered layout read, apart from the route stage's
input hash, which now holds only whether the overflow is listed in
signoff/pending. They added the run records 018, the resolved SDC files
of the hand-off, the testbench's cases and the unit benches in the
project's simulator, and wording. This run checks that the block still
rebuilds to the signed-off layout and passes the release bars.

``make signoff THREADS=8 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release`` ran on
a fresh clone of commit 55c1361 with an empty build folder and took 54
minutes in all. The recovered DEF and netlist are byte-identical to those
of runs 015 and 017. The sign-off command's summary:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 71 s
   PASS  size         2 of 2 items passed, 94 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 414 s
   PASS  frozen       7 of 7 items passed, 433 s
   PASS  bench        12 of 12 items passed, 576 s
   PASS  lvs          7 of 7 items passed, 612 s
   PASS  parasitics   3 of 3 items passed, 692 s
   PASS  electrical   13 of 13 items passed, 693 s
   PASS  slack        36 of 36 items passed, 704 s
   PASS  corners      11 of 11 items passed, 704 s
   PASS  coverage     3 of 3 items passed, 706 s
   PASS  crossings    4 of 4 items passed, 708 s
   PASS  macros       11 of 11 items passed, 930 s
   PASS  rtl          6 of 6 items passed, 932 s
   PASS  exceptions   3 of 3 items passed, 1341 s
   PASS  constrained  19 of 19 items passed, 1342 s
   PASS  clocks       16 of 16 items passed, 1343 s
   PASS  sdc          21 of 21 items passed, 1343 s
   PASS  gatesim      16 of 16 items passed, 1545 s
   PASS  routing      6 of 6 items passed, 1581 s
   PASS  power        4 of 4 items passed, 1847 s
   PASS  ir           2 of 2 items passed, 2054 s
   PASS  mutants      2 of 2 items passed, 2342 s
   PASS  drc          3 of 3 items passed, 2454 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dcmb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 16 recorded figures equal run 015's: setup +28.6 ps, hold +3.1 ps,
100.66 mW, 71,057 synthesized cells, a die of 75,514 um2. IR drop read
1.50% on VDD (10.5 mV, at a clock buffer of lane 0) and 1.45% on VSS.
Mutants were caught 30 of 30, and 19 of 20 in control logic, with the
same survivor (``bank_busy`` stuck at 1 in the weight store,
tb/README.rst). Coverage was 99.8% of lines and 99.8% of branches.

The project's own checks in the same target passed: the four-state run
(no unknown control output), the scan shift through all 16 chains (the
longest 1,375 bits), starting utilization 63.2%, the Vt mix after
recovery (SLVT 1.0%, RVT 96.4%), the clock tree figures (skew 62.7 ps
at SS and 41.4 ps at FF for ``clk``), and the hand-off views, with the
four resolved SDC files written for the first time.

Not run here: nothing of the sign-off was left out. The global route's
overflow stays open as a project row (runs 016 and 018) and does not
enter the verdict.
