029: release sign-off at commit 5b7f3c0
=======================================

The commits after run 028's clone of fc69db1 changed the README (which
runs its figures come from), run 028's record, and the names of the
equivalence targets (the Makefile's CI target and tools/), already run in
CI on 6aa8bcf. None of them is an input of the layout flow. This run builds the block again from a fresh clone of the
current head with an empty build folder, to show that the signed-off
layout and its sign-off come back from the committed files alone.

``make signoff THREADS=8 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release`` ran on
a fresh clone of commit 5b7f3c0 with an empty build folder and took 43
minutes (20:39 to 21:22), with the project's own checks passing. The
recovered DEF and netlist are byte-identical to those of runs 027 and 028
(MD5 fbfe3b2f... and cd9a73ca...). The sign-off command's summary:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 57 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  frozen       7 of 7 items passed, 292 s
   PASS  bench        12 of 12 items passed, 388 s
   PASS  lvs          7 of 7 items passed, 427 s
   PASS  equiv        6 of 6 items passed, 483 s
   PASS  crossings    4 of 4 items passed, 557 s
   PASS  macros       11 of 11 items passed, 592 s
   PASS  coverage     3 of 3 items passed, 595 s
   PASS  electrical   13 of 13 items passed, 708 s
   PASS  parasitics   3 of 3 items passed, 710 s
   PASS  slack        36 of 36 items passed, 714 s
   PASS  corners      11 of 11 items passed, 714 s
   PASS  routing      6 of 6 items passed, 1216 s
   PASS  power        4 of 4 items passed, 1229 s
   PASS  gatesim      16 of 16 items passed, 1269 s
   PASS  exceptions   3 of 3 items passed, 1282 s
   PASS  constrained  19 of 19 items passed, 1282 s
   PASS  clocks       16 of 16 items passed, 1282 s
   PASS  sdc          21 of 21 items passed, 1283 s
   PASS  rtl          6 of 6 items passed, 1297 s
   PASS  ir           2 of 2 items passed, 1370 s
   PASS  mutants      2 of 2 items passed, 1858 s
   PASS  drc          3 of 3 items passed, 2048 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dcmb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures of the report that runs/signoff.csv records came out equal to
run 026's at the recorded precision: setup 21.0 ps at SS, hold 6.5 ps at
FF, power 100.48 mW, cell area 14,813.1 um2, wire 952,824 um. The
project's own checks read as in runs 027 and 028: functional timing hold
7.4 ps at FF (4 ends under 10 ps) and setup 17.3 ps at SS, Vt mix SLVT
1.0%, RVT 96.7%, LVT 2.2%, leakage at typical 2,102.8 uW after recovery,
clock insertion 342.7 ps mean at SS (skew 46.1 ps) and 215.0 ps at FF
(skew 35.0 ps), 16 scan chains of 20,708 flops, and no unknown control
output after reset in the four-state runs of the RTL and the synthesized
netlist.
