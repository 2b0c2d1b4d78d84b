031: release sign-off of release 1.0 at commit 1b9632d
======================================================

Release 1.0 is commit 1b9632d. Since run 030's commit
78e807e, it adopts the locked limits as fixed at RTL freeze (75,000
planned cells, which the size check reads with its 1.5 times ceiling of
112,500, and a goal of at most 75,514 um2 of die), which leaves
signoff/pending empty. It also tidies the comments of the flow and check
scripts, draws the README's pictures from the recovered layout
(``make pictures``) and rewrites the README's status. No command or
setting of the flow changed, and the scripts with their comments removed
compare equal to those of 78e807e.

``make signoff THREADS=8 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release`` ran on
a fresh clone of the tag with an empty build folder and took 43 minutes
(01:27 to 02:10), with the project's own checks passing. The recovered
DEF and netlist are byte-identical to those of runs 027 to 030 (MD5
fbfe3b2f... and cd9a73ca...), which shows that the comment changes left
the layout as it was. The sign-off command's summary:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 57 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  frozen       7 of 7 items passed, 238 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  lvs          7 of 7 items passed, 413 s
   PASS  crossings    4 of 4 items passed, 446 s
   PASS  coverage     3 of 3 items passed, 501 s
   PASS  electrical   13 of 13 items passed, 570 s
   PASS  parasitics   3 of 3 items passed, 573 s
   PASS  slack        36 of 36 items passed, 576 s
   PASS  corners      11 of 11 items passed, 576 s
   PASS  macros       11 of 11 items passed, 677 s
   PASS  power        4 of 4 items passed, 823 s
   PASS  rtl          6 of 6 items passed, 925 s
   PASS  ir           2 of 2 items passed, 992 s
   PASS  exceptions   3 of 3 items passed, 1135 s
   PASS  constrained  19 of 19 items passed, 1136 s
   PASS  clocks       16 of 16 items passed, 1136 s
   PASS  sdc          21 of 21 items passed, 1136 s
   PASS  bench        12 of 12 items passed, 1191 s
   PASS  routing      6 of 6 items passed, 1337 s
   PASS  gatesim      16 of 16 items passed, 1345 s
   PASS  mutants      2 of 2 items passed, 1918 s
   PASS  drc          3 of 3 items passed, 2046 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dcmb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals check now reads two goals: 85.33 carriers per microsecond (at
least 79.3) and a die of 75,513.9 um2 (at most 75,514). The size check
reads 70,998 cells against its ceiling of 112,500. It counts the 71,057
standard cells of the synthesized netlist without their 57 buffers and 2
tie cells.

Every recorded figure came out equal to run 026's at the recorded
precision: setup 21.0 ps at SS, hold 6.5 ps at FF, power 100.48 mW, IR
drop 1.47%, cell area 14,813.1 um2, wire 952,824 um, coverage 99.8% of
lines and branches, mutants 100% and 95% in control logic. The project's
own checks read as in run 030: functional timing hold 7.4 ps at FF (4
ends under 10 ps) and setup 17.3 ps at SS, Vt mix SLVT 1.0%, RVT 96.7%,
LVT 2.2%, leakage at typical 2,130.4 uW before recovery and 2,102.8 uW
after, clock insertion 342.7 ps mean at SS (skew 46.1 ps) and 215.0 ps at
FF (skew 35.0 ps), 16 scan chains (the longest 1,375 flops) shifting
without a mismatch, and no unknown control output after reset in the
four-state runs.
