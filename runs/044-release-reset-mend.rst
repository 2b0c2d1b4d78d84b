044: release run of releases 1.0, 1.1 and 1.2 with the AXI reset mend at commit 48ef606
=======================================================================================

``make signoff THREADS=8 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release`` ran on
a fresh clone of 48ef606 with an empty build folder and took 125 minutes
(22:27 to 00:32). It built both flows side by side, then ran the three
sign-offs one at a time with the release bars and the records of
``signoff.csv`` from runs 041 to 043, and the project's own checks of
each. The target ended with status 0:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dcmb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dcmb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dcmb8: 30 passed; not applicable: antenna, rebuilt, levels, faults

Releases 1.0 and 1.1 matched checks/releases.sha256 (six files OK), and
the comparison's self-test failed on the copy with one changed file
alone. dcmb8's recovered DEF and netlist are byte-identical to the build
that run 041 signed off. Every figure of the three records is equal to
runs 041 to 043 (setup at SS +19.6, +19.2 and +9.1 ps; hold at FF +1.0,
+0.9 and +9.8 ps).

The own checks passed for all three: the scan shift through all 16
chains of each hand-off netlist (longest 1,375, 1,391 and 863 flops, no
mismatch), the Vt mix (SLVT 1.0%, 1.0% and 0.8%), leakage, clock tree,
the functional reading and its self-test (which failed as it must on
the widened uncertainties), the four-state runs, the hand-off views
(comparison 0.663 for 1.0 and 1.1), the ECO's equivalence proof
(EQUIVALENT) and dcmb8's, and the benches of the patched copies. The
reset_race case ran in sign-off's bench and netlist simulations of all
three (bench 13, 14 and 15 items, gatesim 18, 20 and 22). The release
1.0 tree's unit benches, with regs_tb's listed miss, are run by CI and
not by this target; the patched copies' unit benches passed here.
The two flows ran at 8 threads each, 16 threads on the machine's 15
cores while both were running.
