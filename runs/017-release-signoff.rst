017: release sign-off of the hand-off layout
============================================

Run 015 signed the recovered layout off in an ordinary whole run. A
release run applies the release bars, under which nothing may be open,
and compares every figure with the record that run 015 wrote to
runs/signoff.csv. It ran on a fresh build of commit 231910e.

``make signoff THREADS=8 SIGNOFF_CORES=5`` rebuilt the block from an empty
build folder in 8 minutes. Its own checks passed (four-state, scan shift,
utilization, Vt mix, leakage, clock tree, hand-off views), and the
recovered DEF and netlist are byte-identical to those of run 015. The
first attempt passed ``--record --release`` together, which the sign-off
command refuses, since a release compares figures with the record rather
than writing it. The sign-off was then run alone on that build:

.. code-block:: sh

   signoff run signoff/dcmb.toml -j 5 -D flow=build/flow -D stage=recover --release --out build/signoff

It took 46 minutes and ends with SIGNOFF PASS. The pending rows
``global-route-overflow`` and ``limits-cells`` are the project's own and
are not sign-off items, so the release bars do not read them.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 319 s
   PASS  frozen       7 of 7 items passed, 351 s
   PASS  bench        12 of 12 items passed, 393 s
   PASS  coverage     3 of 3 items passed, 408 s
   PASS  lvs          7 of 7 items passed, 513 s
   PASS  slack        36 of 36 items passed, 641 s
   PASS  power        4 of 4 items passed, 1271 s
   PASS  ir           2 of 2 items passed, 1636 s
   PASS  mutants      2 of 2 items passed, 2413 s
   PASS  drc          3 of 3 items passed, 2716 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dcmb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check found all 16 figures equal to run 015's: setup +28.6 ps
and hold +3.1 ps, 100.66 mW, 71,057 synthesized cells, a die of
75,514 um2. IR drop read 1.50% on VDD and 1.45% on VSS. Mutants were
caught 30 of 30 and 19 of 20 in control logic, with the same survivor as
before (``bank_busy`` stuck at 1 in the weight store, tb/README.rst).
Coverage was 99.8% of lines and branches.

Not run here: nothing of the sign-off was left out. The overflow of the
global route (run 016) stays open as a project row and does not enter
the verdict.
