023: release sign-off at commit 827ee6b
=======================================

The commits after run 021's clone of 7f7385a changed only run records,
runs.csv, signoff/pending's wording, the integration notes and the
README (run 022 adopted nothing). This run checks that the block still
rebuilds to the signed-off layout from a clean checkout of the last
commit and passes the release bars against the record of run 020.

``make signoff THREADS=8 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release`` ran on
a fresh clone of commit 827ee6b with an empty build folder and took 43
minutes in all. The recovered DEF and netlist are byte-identical to
those of runs 020 and 021. The sign-off command's summary:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 59 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  frozen       7 of 7 items passed, 335 s
   PASS  equiv        6 of 6 items passed, 341 s
   PASS  crossings    4 of 4 items passed, 350 s
   PASS  bench        12 of 12 items passed, 423 s
   PASS  lvs          7 of 7 items passed, 478 s
   PASS  macros       11 of 11 items passed, 598 s
   PASS  parasitics   3 of 3 items passed, 608 s
   PASS  electrical   13 of 13 items passed, 608 s
   PASS  slack        36 of 36 items passed, 614 s
   PASS  corners      11 of 11 items passed, 614 s
   PASS  rtl          6 of 6 items passed, 658 s
   PASS  coverage     3 of 3 items passed, 744 s
   PASS  power        4 of 4 items passed, 1041 s
   PASS  exceptions   3 of 3 items passed, 1116 s
   PASS  clocks       16 of 16 items passed, 1117 s
   PASS  constrained  19 of 19 items passed, 1117 s
   PASS  sdc          21 of 21 items passed, 1117 s
   PASS  routing      6 of 6 items passed, 1156 s
   PASS  ir           2 of 2 items passed, 1242 s
   PASS  gatesim      16 of 16 items passed, 1289 s
   PASS  mutants      2 of 2 items passed, 1890 s
   PASS  drc          3 of 3 items passed, 2056 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dcmb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 16 recorded figures equal run 020's: setup +27.7 ps at SS, hold
+8.7 ps at FF, 100.28 mW, 944,882 um of wire, 71,057 synthesized cells,
a die of 75,514 um2. The project's own checks in the same target passed
with the same figures as runs 020 and 021: the four-state run (1,090
edges, no unknown), the scan shift through all 16 chains (the longest
1,375 bits), starting utilization 63.2%, the Vt mix after recovery
(SLVT 0.9%, RVT 96.9%), the clock tree figures (``clk`` skew 71.8 ps at
SS, 55.9 ps at FF) and the hand-off views (734 arcs compared).
