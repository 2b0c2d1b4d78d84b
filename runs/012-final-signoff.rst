012: whole sign-off of the frozen design
========================================

The frozen RTL (1c4b9d8) with the flow of 870863c was built from an empty
folder to GDS (synthesis to GDS in about 10 minutes on ten threads) and run
through the whole sign-off on five cores with ``--record`` (48 minutes). It
is the first build with the fixed outline, the dense power grid of run 009,
the stronger macro clock leaves and the chain ends of run 010, and the
scan ports of the AXI chain timed on ``axi_clk``. Every flow stage check
passed. Its last lines::

   PASS  drc          3 of 3 items passed, 2891 s
   PASS  ir           2 of 2 items passed, 1917 s
   PASS  clocks       16 of 16 items passed, 1726 s
   FAIL  slack        34 of 37 items passed, 754 s
           fail hold/func/FF: -0.00029 ns (at least 0), u_input.buf_addr[0]$_DFF_P_/QN to g_lane[1].u_lane.u_buffer_low.u_macro/waddr_in[0]; 1 of 43890 endpoints miss
           fail hold/shift/FF: -0.00029 ns, the same endpoint
           fail pending/setup/func/SS: nothing fails under the pending row dcmb:slack:setup/func/SS: remove the row
   SIGNOFF FAIL dcmb (not signed off): 27 passed; failed: slack;
            not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup now passes at every corner, so the FFT capture miss of runs 010 and
011 is gone on this layout, and its pending row, written before this run
had timed, was stale. The one hold miss is a write address pin of a buffer
macro whose view is typical only and derated by 10%. The flow's own
extraction reads no hold miss there (worst +8.9 ps at FF), so the fix was
made as an ECO on this database with sign-off's fast parasitics (run 013).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 012
   * - Setup, func at SS, TT, FF
     - +17.5, +87.0, +121.8 ps
     - +28.6, +90.8, +122.5 ps
   * - Setup, shift at SS
     - +693 ps
     - +682 ps
   * - Hold at FF (both modes), SS
     - +2.0, +8.6 ps
     - -0.29 (one end), +12.2 ps
   * - Clock slew at typical, port skew, clock skew
     - 72.1 ps, 19.1 ps, 41.1 ps
     - 36.5 ps, 13.7 ps, 24.6 ps
   * - Clock latency
     - 338 ps
     - 343 ps
   * - Static IR drop, worst rail
     - 9.59%
     - 1.50% (10.5 mV)
   * - Power at the workload
     - 100.0 mW
     - 100.8 mW (macros 55.7, clock 8.9, leakage 2.1)
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - Placed cells, utilization
     - 91,907, 68%
     - 90,752, 67.9%
   * - Lines, branches, mutants (all, control)
     - 99.3%, 97.3%, not run
     - 99.8%, 99.8%, 100%, 95%

The DRC deck ran on 154 of the die's 770 windows, as sign-off draws them,
so the other windows were not checked in this run. LVS traced the metal to
the cells' pins and took the macros as their LEF pins, since the kit has no
macro layout and no LVS deck. Power and IR rest on the macros' typical
views and the specification's estimates, so they are estimates. The
project's own checks on this build: Vt mix SLVT 4.9%, RVT 87.5%, LVT 7.6%
(PASS), leakage at typical 2,160 uW (cells 97 uW, macros 2,062 uW),
utilization 63.2% at the floorplan (PASS), and the floorplan and scan
check (16 chains, longest 1,375 flops, chain 15 of 96 flops on
``axi_clk``) passed.
