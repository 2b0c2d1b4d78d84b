027: release sign-off at commit 67e46b9
=======================================

The commits after run 026's record clone of a7dc186 changed only the run
record, runs.csv, signoff.csv, the README and the integration notes.
This run checks that the block rebuilds to the layout of run 026's
record from a clean checkout on a new machine and passes the release
bars against that record.

``make signoff THREADS=8 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release`` ran on
a fresh clone of commit 67e46b9 with an empty build folder and took 43
minutes in all (17:56 to 18:39), with the project's own checks passing.
The route stage read no global route overflow (first 0 tracks, final 0
tracks), and the leakage recovery logged the same lines as run 026
(6,070 cells swapped, 985 kept, worst setup 16.74 ps and hold 8.03 ps in
the flow's reading). The sign-off command's summary:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 56 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  frozen       7 of 7 items passed, 230 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  lvs          7 of 7 items passed, 344 s
   PASS  crossings    4 of 4 items passed, 347 s
   PASS  coverage     3 of 3 items passed, 513 s
   PASS  electrical   13 of 13 items passed, 536 s
   PASS  parasitics   3 of 3 items passed, 539 s
   PASS  slack        36 of 36 items passed, 542 s
   PASS  corners      11 of 11 items passed, 542 s
   PASS  bench        12 of 12 items passed, 578 s
   PASS  macros       11 of 11 items passed, 763 s
   PASS  rtl          6 of 6 items passed, 875 s
   PASS  exceptions   3 of 3 items passed, 1213 s
   PASS  constrained  19 of 19 items passed, 1214 s
   PASS  clocks       16 of 16 items passed, 1214 s
   PASS  sdc          21 of 21 items passed, 1215 s
   PASS  power        4 of 4 items passed, 1215 s
   PASS  routing      6 of 6 items passed, 1269 s
   PASS  gatesim      16 of 16 items passed, 1330 s
   PASS  ir           2 of 2 items passed, 1389 s
   PASS  mutants      2 of 2 items passed, 1954 s
   PASS  drc          3 of 3 items passed, 2062 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dcmb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of runs/signoff.csv came out equal to run 026's: setup
+21.0 ps at SS, hold +6.5 ps at FF, 100.48 mW, 952,824 um of wire,
14,813 um2 of cells, 71,057 synthesized cells. The project's own checks
on the same build read as in run 026: the functional timing check hold
7.4 ps at FF with 4 ends under 10 ps and setup 17.3 ps at SS (its self
test failing as intended at -12.6 and -20.7 ps), Vt mix SLVT 1.0%, RVT
96.7%, LVT 2.2%, leakage at typical 2,130.4 uW before recovery and
2,102.8 uW after, clock insertion of ``clk`` 342.7 ps mean at SS (skew
46.1 ps) and 215.0 ps at FF (35.0 ps), the slow and fast views' least
clock-to-output 417.1 and 249.4 ps, every scan chain shifting (16 chains,
20,708 flops), and no unknown control output after reset.

Run 026's build was not kept on this machine, so the recovered DEF and
netlist were compared with that record through its figures only, not
byte by byte.
