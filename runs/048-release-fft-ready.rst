048: release run of the three releases with the FFT ready mend
==============================================================

``make signoff THREADS=8 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release`` on a
fresh clone of commit fa91e38 with an empty build folder, from 05:11 to
07:27 (136 minutes), exit 0.

.. code-block:: text

   SIGNOFF PASS dcmb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dcmb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dcmb8: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check compared 16 figures with runs 045 to 047 and found
them equal. signoff/pending held its one row, ``unit:regs_tb``.

Releases 1.0 and 1.1 rebuilt byte for byte against checks/releases.sha256:

.. code-block:: text

   synth/dcmb.v: OK
   recover/dcmb.def: OK
   recover/dcmb.v: OK
   eco_synth/dcmb.v: OK
   eco_saturated/dcmb.def: OK
   eco_saturated/dcmb.v: OK

and the self-test's copy with one line added failed on
``recover/dcmb.def`` alone. ``dcmb8``'s recovered DEF is byte-identical to
the one that run 047 signed off.

The project's own checks in the same run all passed:

.. code-block:: text

   scan_shift chains=16 longest=1375 bits_checked=5120 mismatches=0 PASS   (1.0)
   scan_shift chains=16 longest=1391 bits_checked=5120 mismatches=0 PASS   (1.1)
   scan_shift chains=16 longest=863 bits_checked=5120 mismatches=0 PASS    (1.2)
   views minimum_period clk slow=722.76 period=732.422 PASS                (1.0 and 1.1)
   functional_timing corner=fast hold_between_registers_ps=2.5 ... ends_under_10_ps=6 PASS   (1.0 and 1.1)
   functional_timing corner=slow setup_ps=10.2 ... PASS                     (1.0; 9.9 for 1.1)
   functional_timing corner=fast hold_between_registers_ps=9.2 ... ends_under_10_ps=1 PASS   (1.2)
   functional_timing corner=slow setup_ps=29.2 ... PASS                     (1.2)

with the four-state runs, Vt mix, leakage, clock tree, the ECO's and
``dcmb8``'s equivalence (EQUIVALENT), the self-tests of the functional
timing and release comparison, and the benches of the patched copies,
where ``reset_race`` ran with its FFT streams.
