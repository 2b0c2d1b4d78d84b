030: release sign-off at commit 78e807e
=======================================

The commits after run 029's clone of 5b7f3c0 changed the README and run
029's record, the equivalence log excerpt in tools/, and the testbench: a
clock gate check in reset (each lane's loop gate and the weight store's
gate open while the core reset stands, read only in builds from the RTL)
and ``make bench-selftest``, which builds copies of the RTL that bring back
the review's cases S1 to S4 and requires the bench to fail on each. The
bench file is an input of the sign-off command's bench, mutant and coverage
checks, so this run signs off the block again with it. No input of the
layout flow changed.

``make signoff THREADS=8 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release`` ran on
a fresh clone of commit 78e807e with an empty build folder and took 43
minutes (22:34 to 23:17), with the project's own checks passing. The
recovered DEF and netlist are byte-identical to those of runs 027 to 029
(MD5 fbfe3b2f... and cd9a73ca...). The sign-off command's summary:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  frozen       7 of 7 items passed, 288 s
   PASS  lvs          7 of 7 items passed, 421 s
   PASS  electrical   13 of 13 items passed, 486 s
   PASS  parasitics   3 of 3 items passed, 491 s
   PASS  slack        36 of 36 items passed, 495 s
   PASS  corners      11 of 11 items passed, 495 s
   PASS  bench        12 of 12 items passed, 544 s
   PASS  coverage     3 of 3 items passed, 557 s
   PASS  crossings    4 of 4 items passed, 664 s
   PASS  rtl          6 of 6 items passed, 675 s
   PASS  macros       11 of 11 items passed, 830 s
   PASS  exceptions   3 of 3 items passed, 1027 s
   PASS  constrained  19 of 19 items passed, 1028 s
   PASS  clocks       16 of 16 items passed, 1028 s
   PASS  sdc          21 of 21 items passed, 1028 s
   PASS  gatesim      16 of 16 items passed, 1191 s
   PASS  routing      6 of 6 items passed, 1237 s
   PASS  power        4 of 4 items passed, 1255 s
   PASS  ir           2 of 2 items passed, 1423 s
   PASS  mutants      2 of 2 items passed, 1844 s
   PASS  drc          3 of 3 items passed, 2047 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dcmb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures of the report that runs/signoff.csv records came out equal to
run 026's at the recorded precision: setup 21.0 ps at SS, hold 6.5 ps at
FF, power 100.48 mW, IR drop 1.47%, cell area 14,813.1 um2, wire 952,824
um, coverage 99.8% of lines and branches, mutants 100% and 95% in control
logic. The project's own checks read as in runs 027 to 029: functional
timing hold 7.4 ps at FF (4 ends under 10 ps) and setup 17.3 ps at SS, Vt
mix SLVT 1.0%, RVT 96.7%, LVT 2.2%, leakage at typical 2,102.8 uW after
recovery, clock insertion 342.7 ps mean at SS (skew 46.1 ps) and 215.0 ps
at FF (skew 35.0 ps), 16 scan chains (the longest 1,375 flops) shifting
without a mismatch, and no unknown control output after reset in the
four-state runs of the RTL and the synthesized netlist.
