039: first whole sign-off of dcmb8 at commit 82d12ac
====================================================

``signoff run signoff/dcmb8.toml -j 4 -D flow=build/flow8 --record`` ran
on dcmb8's recovered layout of run 038, which the main build rebuilt
byte-identically at commit 82d12ac (synthesized netlist, DEFs and the
recovered netlist compared). The sign-off configuration, the patch and
the flow scripts were those of that commit; the later commits up to
74edb4e changed only make targets, the tools' level variable, documents
and pictures. The bench cases were those of the committed
patch, written by the patched model into tests/cases/dcmb8. It took 26
minutes and ended with SIGNOFF PASS dcmb8, 29 checks passed, with
antenna (no rules in the kit), rebuilt, levels and faults not applicable
and the record written, not compared:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1555 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_carriers_per_us=42.67 synth_cells=45892 die_area_um2=43392 core_area_um2=41563 cell_area_um2=9350.7 wire_length_um=5.1713e+05 power_mw=55.344 period_ns=0.73242 setup_slack_ns=0.033277 hold_slack_ns=0.010693 timed_endpoints=54846 exceptions=6 excepted_endpoints=8 max_delays_ns=2.196
   SIGNOFF PASS dcmb8: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Run 039
   * - Throughput on the workload
     - at least 39.7 carriers/us
     - 42.67 carriers/us
   * - Die area
     - at most 43,391.8 um2 (the outline fixed before placement)
     - 43,391.8 um2
   * - Setup, func, SS
     - slack >= 0
     - +33.3 ps (TT +96.6, FF +130.0)
   * - Hold, FF
     - slack >= 0
     - +10.7 ps (SS +19.4, TT +17.5)
   * - Clock slew at TT, port register skew
     - 60 ps, 36.6 ps
     - 46.4 ps, 8.8 ps at SS
   * - Static IR drop
     - at most 3% per rail
     - VDD 1.48% (10.4 mV), VSS 1.37% (9.6 mV), at the buffer macros
   * - Power at the workload, TT
     - figure
     - 55.3 mW, 27.8 mW of it in the macros (estimates on typical views)
   * - Synthesized cells
     - 48,000 planned, at most 72,000
     - 45,892 (45,856 without buffers and ties), 13,030 registers
   * - Coverage
     - 90% lines and branches
     - 99.8% and 99.8% (``dcmb_wstore.sv`` lines 380 and 381 not reached)
   * - Mutants
     - 85% of all, 70% of control
     - 30 of 30, 19 of 20

The one surviving control mutant inverts the load enable of the slicer's
``layer_shift_base``, which is read only at phase 31 of a slot whose
phases run without a stop, so every load gives the same value there
(tb/README.rst in the patched copy, Mutants of dcmb8). The project's own
checks on the same build passed: the scan shift through all 16 chains
(863 flops at most), the four-state simulation of the RTL and the
synthesized netlist, starting utilization 59.4% with the taps (bar at most
63%), the Vt mix (SLVT 0.6%, RVT 97.3%), leakage at TT (19.5 uW of cells
after recovery, 27.2 uW before), the clock tree (skew 39.5 ps at SS,
30.3 ps at FF) and the layout tool's functional reading on this run's
parasitics (hold 10.0 ps at FF between registers, no end under 10 ps,
setup 33.1 ps at SS; its self-test failed as it must). The equivalence
proof of the finished netlist against dcmb8's RTL read EQUIVALENT, and
``make dcmb8-handoff`` wrote the views, whose timing models passed their
comparison (largest fast-to-slow ratio 0.660).
