008: first whole sign-off run
=============================

``make signoff`` rebuilt the design from a clean build folder at a7ad9bb
(the flow of run 007) and ran every stage check, the sign-off command in
both modes and the project's checks. The flow took 9.5 minutes from
synthesis to GDS on eight threads. The sign-off command was stopped by the
machine's out-of-memory killer after 200 s on eight cores, beside other
jobs, and was run again on the same build on four cores, which took 57
minutes. Its last lines::

   FAIL  ir           0 of 2 items passed, 1754 s
           fail drop/VDD: 8.7724 % (at most 3), 61.4 mV at g_lane[0].u_lane.u_buffer_low.u_macro (30.316, 198.96)
           fail drop/VSS: 9.5889 % (at most 3), 67.1 mV at g_lane[0].u_lane.u_buffer_low.u_macro (30.316, 198.576)
   FAIL  clocks       14 of 16 items passed, 2271 s
           fail slew/func/TT: 72.128 ps (at most 60), u_wstore.g_row[2].g_column[2].ram_address[4]$_DFF_P_/CLK; 43 of 20556 pins over
   FAIL  electrical   12 of 13 items passed, 1196 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: axi_rst_n, rst_n
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_carriers_per_us=85.33 synth_cells=71235 die_area_um2=75385 core_area_um2=72968 cell_area_um2=14747
            power_mw=99.976 period_ns=0.73242 setup_slack_ns=0.017509 hold_slack_ns=0.002014
   SIGNOFF FAIL dcmb (not signed off): 25 passed; failed: ir, clocks, electrical, record;
            not applicable: frozen, antenna, rebuilt, levels, faults

Every failing item stands in signoff/pending with its figure, so the next
run on this layout would end SIGNOFF OPEN. The record check fails because
no run has been recorded yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func at SS, TT, FF
     - +17.5, +87.0, +121.8 ps (the flow's own extraction read +1.9 ps at SS)
   * - Setup, shift at SS
     - +693 ps
   * - Hold, both modes at FF, SS, TT
     - +2.0, +8.6, +9.2 ps
   * - Port registers against the mean arrival, clock skew
     - 19.1 ps (bound 30), 41.1 ps
   * - Clock insertion delay, ``clk`` (tree's own, slow corner)
     - 317 to 332 ps, skew 15 ps
   * - Standard cells (taps and fill apart), area
     - 91,907, 49,617 um2 (68% of the core)
   * - Global route overflow
     - 39 tracks, pending
   * - Router violations, antenna violations
     - 0, none (the kit has no antenna rules)
   * - Power at the workload
     - 100.0 mW at the typical corner and 85.33 carriers/us: macros 55.7 mW
       (42 mW of it the estimates), clock 8.8 mW, leakage 2.1 mW
   * - Static IR drop
     - VDD 8.77% (61.4 mV), VSS 9.59% (67.1 mV), against 3%

The timing, routing, DRC (the flow's KLayout deck, on windows of the
die), LVS, equivalence, RTL match, gate simulation, mutants, coverage,
crossings and structure checks passed. Slack is met in both modes at every
corner with extracted parasitics. The items that failed:

* IR drop. The worst point is the lane 0 buffer macro in the north-west
  corner, and the whole west part of the core, where the lanes and the
  slicer sit, droops 45 to 61 mV on VDD. Over the weight rows and in the
  east the drop is 10 to 15 mV, and it is 10 mV even next to a feed point.
  The block draws 100 mW at the workload on 0.075 mm2 of core, and the
  grid (M5 and M6 straps every 10.8 um, M7 to M9 every 43.2 um, feed points
  every 43 x 86 um) is too sparse for that density in the lane region. The
  grid needs denser M7 and M8 straps over the west part before the drop
  can meet 3%.
* Clock slew at typical, 72.1 ps against 60 at 43 register clock pins of
  the store's word registers in the pin channels. The tree aimed at 45 ps
  at the slow corner. Leaves in the crowded channels come out of routing
  with far more wire than the tree's estimate, and the run before, with an
  aim of 60 ps, was over at 18 pins by 1.9 ps.
* Port buffers at ``rst_n`` and ``axi_rst_n``. The clock tree stage put a
  buffer on both, and setup repair took them out again as of no use. The
  stage now keeps them by dont_touch and uses an LVT BUFx6f, since a
  dont_touch BUFx4 of RVT cost 20 ps on a scan input with half a cycle.
  With that change the resets keep their buffers after the tree; sign-off's
  electrical check has not been run on it.

The macros' power as sign-off gives it per instance, from Liberty at the
typical corner (estimates, since the macros have a typical view only; the
IR check adds 1.5 mW to each buffer macro and 3.0 mW to each weight
macro):

.. list-table::
   :header-rows: 1

   * - Macro
     - Internal mW
     - Leakage mW
     - Total mW
   * - ``g_lane[0].u_lane.u_buffer_high.u_macro``
     - 2.696
     - 0.129
     - 2.845
   * - ``g_lane[0].u_lane.u_buffer_low.u_macro``
     - 2.696
     - 0.129
     - 2.868
   * - ``g_lane[1].u_lane.u_buffer_high.u_macro``
     - 2.694
     - 0.129
     - 2.845
   * - ``g_lane[1].u_lane.u_buffer_low.u_macro``
     - 2.694
     - 0.129
     - 2.880
   * - each of the twelve ``u_wstore.g_row[r].g_column[c].u_ram.u_macro``
     - 0.055
     - 0.129
     - 0.184

The project's checks on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state run, RTL and synthesized netlist
     - PASS, no control output unknown over 1,090 edges
   * - Scan shift through every chain
     - PASS, 16 chains of 96 to 1,365 flops
   * - Utilization
     - PASS, 63.3% at the floorplan, 66.4% placed
   * - Vt mix of the placed design
     - report: SLVT 2.5%, RVT 88.6%, LVT 9.0% of 80,655 cells
   * - Leakage at typical, placed design
     - report: 2,114.8 uW, of which cells 52.4 uW and macros 2,062.4 uW
   * - Clock tree, estimated from the tree's database
     - report: ``clk`` 416 to 596 ps at the slow corner with the macros'
       gated clocks, ``axi_clk`` 376 to 378 ps

A build at ef68ae9, with the newer RTL of the weight store
and the port buffer change, passed the clock tree stage and routed clean
with 14 tracks of overflow, but the flow's own extraction read -13.1 ps at
``scan_out[15]`` and -1.7 ps at ``fft_ready``. Both are listed in
signoff/pending under the flow's own keys. ``scan_out[15]`` is the last
register of the AXI scan chain, which the balance of ``axi_clk`` at the
fast corner clocks 31 ps late at the slow corner, and whose port hold at
the fast corner pads the path. Its budget of half a cycle is the
project's own, and a chain that ends near its pin, or a balance that
follows the tree at both corners, would cure it.

The hand-off views (GDS, LEF abstract, Liberty at SS and FF written one
corner a session from the SDC without its driving cells, netlist, SPEF and
SDC) were written from this build by the steps of ``make handoff``.

Not checked: the Vt mix and leakage of the routed design (the checks read
the placed DEF), the hand-off views against a top level, and the port
buffer change against sign-off.
