028: release sign-off at commit fc69db1
=======================================

The commits after run 027's clone of 67e46b9 changed the project's own
check scripts (one helper for reading a DEF or netlist), the testbench
(a check that the weight store's clock gate is closed once the block is
idle, compiled only in the project's own runs from the RTL), the
specification's text on that gate, run records, the README and the
integration notes. None of them is an input of the layout flow. This run
checks the whole sign-off again on the commit that carries the testbench
change.

``make signoff THREADS=8 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release`` ran on
a fresh clone of commit fc69db1 with an empty build folder and took 42
minutes (19:09 to 19:51), with the project's own checks passing. The
recovered DEF and netlist are byte-identical to those of run 027, and the
route stage read no global route overflow. The sign-off command's
summary:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  frozen       7 of 7 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 300 s
   PASS  crossings    4 of 4 items passed, 358 s
   PASS  lvs          7 of 7 items passed, 387 s
   PASS  parasitics   3 of 3 items passed, 602 s
   PASS  electrical   13 of 13 items passed, 602 s
   PASS  slack        36 of 36 items passed, 606 s
   PASS  corners      11 of 11 items passed, 606 s
   PASS  coverage     3 of 3 items passed, 632 s
   PASS  bench        12 of 12 items passed, 729 s
   PASS  macros       11 of 11 items passed, 863 s
   PASS  power        4 of 4 items passed, 936 s
   PASS  rtl          6 of 6 items passed, 1059 s
   PASS  ir           2 of 2 items passed, 1150 s
   PASS  routing      6 of 6 items passed, 1236 s
   PASS  exceptions   3 of 3 items passed, 1272 s
   PASS  constrained  19 of 19 items passed, 1273 s
   PASS  clocks       16 of 16 items passed, 1273 s
   PASS  sdc          21 of 21 items passed, 1273 s
   PASS  gatesim      16 of 16 items passed, 1296 s
   PASS  mutants      2 of 2 items passed, 1902 s
   PASS  drc          3 of 3 items passed, 2046 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dcmb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of runs/signoff.csv came out equal to run 026's record, and
the project's own checks read as in run 027: functional timing hold
7.4 ps at FF with 4 ends under 10 ps and setup 17.3 ps at SS, Vt mix
SLVT 1.0%, RVT 96.7%, LVT 2.2%, leakage at typical 2,102.8 uW after
recovery, the views' least clock-to-output 417.1 and 249.4 ps, every scan
chain shifting, and no unknown control output after reset.

Sign-off's mutants check passed with the same draw and figures as in the
CI run on 6d98712 (30 of 30, 19 of 20 in control logic). Its bench is
built without the clock gate check, so ``bank_busy`` stuck at 1 in the
weight store remains its one survivor; ``make bench`` catches it.
