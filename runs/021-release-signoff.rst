021: release sign-off at commit 7f7385a
=======================================

The commits after run 020's clone of 7eb0a91 added the probes
flow/word_registers.tcl, flow/hold_probe.tcl and flow/sdc_readback.tcl,
which no stage reads, the renewed record runs/signoff.csv, the run
records, the pictures and wording. This run checks that the block
rebuilds to run 020's layout from a clean checkout and passes the
release bars against the renewed record.

``make signoff THREADS=8 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release`` ran on
a fresh clone of commit 7f7385a with an empty build folder and took 39
minutes in all. The recovered DEF and netlist are byte-identical to run
020's. The sign-off command's summary:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  frozen       7 of 7 items passed, 222 s
   PASS  lvs          7 of 7 items passed, 311 s
   PASS  equiv        6 of 6 items passed, 412 s
   PASS  crossings    4 of 4 items passed, 571 s
   PASS  electrical   13 of 13 items passed, 609 s
   PASS  parasitics   3 of 3 items passed, 610 s
   PASS  slack        36 of 36 items passed, 613 s
   PASS  corners      11 of 11 items passed, 613 s
   PASS  coverage     3 of 3 items passed, 628 s
   PASS  rtl          6 of 6 items passed, 670 s
   PASS  bench        12 of 12 items passed, 795 s
   PASS  macros       11 of 11 items passed, 924 s
   PASS  routing      6 of 6 items passed, 1018 s
   PASS  exceptions   3 of 3 items passed, 1097 s
   PASS  constrained  19 of 19 items passed, 1097 s
   PASS  clocks       16 of 16 items passed, 1098 s
   PASS  sdc          21 of 21 items passed, 1098 s
   PASS  gatesim      16 of 16 items passed, 1145 s
   PASS  power        4 of 4 items passed, 1329 s
   PASS  ir           2 of 2 items passed, 1465 s
   PASS  mutants      2 of 2 items passed, 1824 s
   PASS  drc          3 of 3 items passed, 1863 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dcmb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 16 recorded figures equal run 020's: setup +27.7 ps at SS, hold
+8.7 ps at FF, 100.28 mW, 944,882 um of wire, 71,057 synthesized cells,
a die of 75,514 um2. The project's own checks in the same target
passed with the same figures as run 020: the four-state run (1,090
edges, no unknown), the scan shift through all 16 chains, starting
utilization 63.2%, the Vt mix after recovery (SLVT 0.9%, RVT 96.9%),
the clock tree figures (``clk`` skew 71.8 ps at SS) and the hand-off
views (734 arcs compared).

The continuous integration command ``.ci/run`` passed on a clean clone
of the same commit with an empty HOME in 447 s.

Not run here: nothing of the sign-off was left out. The global route's
overflow of one track stays open as a project row (run 020) and does not
enter the verdict.
