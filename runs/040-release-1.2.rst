040: release sign-off of releases 1.0, 1.1 and 1.2 at commit 1f457eb
====================================================================

Release 1.2, ``dcmb8``, is commit 1f457eb. ``make signoff THREADS=8
SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release`` ran on a fresh clone of the
commit with an empty build folder and took 106 minutes (09:31 to 11:17).
It built ``dcmb``'s flow and ``dcmb8``'s side by side in about ten
minutes, then ran the three sign-offs one at a time with the release
bars and the records of ``signoff.csv``:

.. code-block:: text

   SIGNOFF PASS dcmb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dcmb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_carriers_per_us=42.67 synth_cells=45892 die_area_um2=43392 core_area_um2=41563 cell_area_um2=9350.7 wire_length_um=5.1713e+05 power_mw=55.344 period_ns=0.73242 setup_slack_ns=0.033277 hold_slack_ns=0.010693 timed_endpoints=54846 exceptions=6 excepted_endpoints=8 max_delays_ns=2.196
   SIGNOFF PASS dcmb8: 30 passed; not applicable: antenna, rebuilt, levels, faults

Releases 1.0 and 1.1 matched their recorded checksums (``make
release-compare``), and the comparison's self-test failed on the copy
with one changed file alone:

.. code-block:: text

   synth/dcmb.v: OK
   recover/dcmb.def: OK
   recover/dcmb.v: OK
   eco_synth/dcmb.v: OK
   eco_saturated/dcmb.def: OK
   eco_saturated/dcmb.v: OK
   recover/dcmb.def: FAILED        (self-test copy)

``dcmb8``'s synthesized netlist, recovered DEF, netlist and SPEF are
byte-identical to the build that run 039 signed off, and every figure of
its record is equal. The project's own checks passed for all three
releases. For ``dcmb8``: the four-state simulation of the RTL and the
netlist, the scan shift through all 16 chains, starting utilization
59.4%, the Vt mix (SLVT 0.6%, RVT 97.3%, LVT 2.1%), leakage at TT
(cells 27.19 uW before recovery and 19.49 uW after), the clock tree
(skew 39.5 ps at SS, 30.3 ps at FF), the functional reading (hold
10.0 ps at FF with no end under 10 ps, setup 33.1 ps at SS) and its
self-test, the equivalence proof of the finished netlist (EQUIVALENT),
the hand-off views in build/flow8/handoff/1.2 (comparison 0.660), and
its benches, self-tests and unit benches in the patched copy (ten cases,
42.67 carriers per us on the workload). The two flows ran at 8 threads
each, 16 threads on the machine's 15 cores while both were running.
