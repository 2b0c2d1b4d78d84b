025: release sign-off at commit 982c233
=======================================

The commits after run 024's record clone of 95226bd changed only the run
record, runs.csv, signoff.csv, the specification's text, the integration
notes, the pictures and the README. This run checks that the block
rebuilds to the layout of run 024's record from a clean checkout and
passes the release bars against that record.

``make signoff THREADS=8 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release`` ran on
a fresh clone of commit 982c233 with an empty build folder and took 54
minutes in all, with the project's own checks passing. The recovered DEF
and netlist are byte-identical to those of run 024's record, and the
route stage read no global route overflow. The sign-off command's
summary:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 70 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  frozen       7 of 7 items passed, 290 s
   PASS  crossings    4 of 4 items passed, 425 s
   PASS  equiv        6 of 6 items passed, 470 s
   PASS  lvs          7 of 7 items passed, 482 s
   PASS  macros       11 of 11 items passed, 590 s
   PASS  electrical   13 of 13 items passed, 594 s
   PASS  parasitics   3 of 3 items passed, 594 s
   PASS  slack        36 of 36 items passed, 600 s
   PASS  corners      11 of 11 items passed, 600 s
   PASS  coverage     3 of 3 items passed, 889 s
   PASS  power        4 of 4 items passed, 1138 s
   PASS  rtl          6 of 6 items passed, 1163 s
   PASS  bench        12 of 12 items passed, 1276 s
   PASS  exceptions   3 of 3 items passed, 1361 s
   PASS  constrained  19 of 19 items passed, 1362 s
   PASS  clocks       16 of 16 items passed, 1362 s
   PASS  sdc          21 of 21 items passed, 1362 s
   PASS  gatesim      16 of 16 items passed, 1485 s
   PASS  ir           2 of 2 items passed, 1502 s
   PASS  routing      6 of 6 items passed, 1532 s
   PASS  mutants      2 of 2 items passed, 2102 s
   PASS  drc          3 of 3 items passed, 2204 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dcmb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal the record's: setup +21.0 ps at SS, hold +6.5 ps at
FF, 100.48 mW, 952,816 um of wire, 14,812 um2 of cells.
