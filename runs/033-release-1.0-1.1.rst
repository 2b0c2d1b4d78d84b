033: release sign-off of releases 1.0 and 1.1 at commit 6e3aae3
================================================================

Release 1.1 is commit 6e3aae3. ``make signoff`` now
rebuilds release 1.0 and release 1.1's ECO from an empty build folder and
signs off both. ``make signoff THREADS=8 SIGNOFF_CORES=5
SIGNOFF_FLAGS=--release`` ran on a fresh clone of the commit and took 90
minutes (03:41 to 05:11), with the project's own checks of both releases
passing. For part of its last 20 minutes CI ran beside it.

Release 1.0 signed off as in run 031 (SIGNOFF PASS dcmb, 30 checks, record
16 of 16), with its recovered DEF and netlist byte-identical to runs 027
to 031. The ECO stage rebuilt release 1.1's DEF and netlist byte-identical
to run 032's build (MD5 86f7ed92... and 9f5dd6f3...). Release 1.1's sign-off
summary, now with the release bars and its record:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 56 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  crossings    4 of 4 items passed, 250 s
   PASS  frozen       7 of 7 items passed, 255 s
   PASS  lvs          7 of 7 items passed, 433 s
   PASS  coverage     3 of 3 items passed, 524 s
   PASS  parasitics   3 of 3 items passed, 561 s
   PASS  electrical   13 of 13 items passed, 561 s
   PASS  corners      11 of 11 items passed, 564 s
   PASS  slack        36 of 36 items passed, 565 s
   PASS  macros       11 of 11 items passed, 650 s
   PASS  rtl          6 of 6 items passed, 941 s
   PASS  power        4 of 4 items passed, 941 s
   PASS  ir           2 of 2 items passed, 1107 s
   PASS  exceptions   3 of 3 items passed, 1237 s
   PASS  clocks       16 of 16 items passed, 1238 s
   PASS  constrained  19 of 19 items passed, 1238 s
   PASS  sdc          21 of 21 items passed, 1238 s
   PASS  bench        13 of 13 items passed, 1294 s
   PASS  routing      6 of 6 items passed, 1336 s
   PASS  gatesim      18 of 18 items passed, 1398 s
   PASS  mutants      2 of 2 items passed, 1921 s
   PASS  drc          3 of 3 items passed, 2022 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dcmb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every recorded figure of release 1.1 equals run 032's: setup 17.6 ps at
SS, hold 6.5 ps at FF, power 100.52 mW, IR drop 1.47%, cell area 14,832.1
um2, wire 956,490 um, 157 cells added, 274 nets rerouted, none moved. The
project's checks of release 1.1 read as in run 032: the ECO netlist proved
equal to the patched RTL (its self-test INCONCLUSIVE on one changed gate,
so not passed), 16 chains shifting with the 18 new flops (longest 1,391),
functional hold 7.3 ps at FF and setup 17.4 ps at SS, Vt mix SLVT 1.1%,
RVT 96.7%, LVT 2.3%, leakage 2,103.3 uW, and the nine bench cases, the
unit benches and the bench self-tests on the patched copy. ``make handoff``
wrote both folders of views, and both timing models passed their
comparison.
