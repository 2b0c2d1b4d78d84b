002: first placement of the full design
=======================================

RTL at f8b7e97 (two lanes) through synthesis, floorplan, grid and placement
with the flow at ec67ccb. Synthesis gave 71,398 cells with 20,284 registers
and a one-lane build 45,938 cells with 12,487 registers, so ``LANES`` stays
at 2. Synthesis estimated the clock 21 ps short on ``fft_ready``, counting
the clock tree's latency against the output. Placement shows 35.6 ps of
slack on the worst output, so that estimate does not hold once the budget
counts from the mean arrival.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area um2
   * - ``g_lane[0].u_lane``
     - 17,561
     - 2,807
   * - ``g_lane[1].u_lane``
     - 17,949
     - 2,817
   * - ``u_wstore``
     - 21,295
     - 3,547
   * - ``u_slicer``
     - 4,082
     - 571
   * - ``u_sequencer``
     - 3,496
     - 507
   * - ``u_regs``
     - 2,345
     - 342
   * - ``u_output``
     - 2,048
     - 317
   * - ``u_input``
     - 1,264
     - 224
   * - ``u_axi``
     - 220
     - 41
   * - top and reset synchronizers
     - 1,122
     - 70
   * - Total
     - 71,382
     - 11,241

The outline came out at 341.4 x 213.6 um from 11,241 um2 of cells and
34,640 um2 of macros at 63%, which leaves a band of 45.6 um between the two
weight rows and 91 um west of them. The store grew past the plan's 12,000
cells because its 6,144 word-register bits are a third of all flops.

Placement swapped 20,284 flops to scan flops and stitched 15 chains of
1,302 or 1,303 flops on ``clk`` and one of 96 on ``axi_clk``. Timing of
``func`` at the slow corner, ideal clocks, 5% derates::

  worst slack max 17.0
  tns max 0.0
   slack ps levels  group      start -> end
       17.0     11  clk        u_slicer.shift_real[5] -> u_slicer.scaled_real[17]
       20.8     21  clk        g_lane[0].u_lane.accumulator_imag[55] -> g_lane[0].u_lane.lane_sum_imag[37]
       22.1     22  clk        g_lane[1].u_lane.gradient_b_real[1] -> g_lane[1].u_lane.step_real[17]
       22.7     16  clk        g_lane[1].u_lane.accumulator_power[54] -> g_lane[1].u_lane.lane_power[36]

The slicer path is logic alone (a barrel shift of eleven AO32 and OR
levels at about 60 ps each after a 107 ps clock-to-output with fanout 18).
The lane paths resolve the accumulator and scale the gradient in one
cycle, 21 and 22 levels with buffers. These four are the ones to split if
the clock tree costs more than 17 ps.

The router's estimate says the design will route. 15% of the die asks for
more than 100% of the easy capacity, the worst spot at 123% on the pin edge
of the south row's second MY macro, and a first detailed routing would
leave about 3,700 violations. The picture shows the pin channels full and
the north-west and south-west corners of the west part nearly empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core, utilization at floorplan
     - 72,910 um2, 63%
   * - Utilization after repair
     - 66.5%
   * - Standard cells placed (taps excluded)
     - 80,790
   * - Vt mix (R, L, SL)
     - 87.3%, 9.6%, 3.0%
   * - Clock gates
     - 11
   * - Func setup, slow corner
     - +17.0 ps, TNS 0
   * - Floorplan check
     - all targets met
   * - Early sign-off
     - PARTIAL, lock, placement, sdc, constrained and exceptions passed

Not checked: hold, which is meaningless before the clock tree (the report
shows -8.4 ps with ideal clocks); the shift mode's timing; the fast corner;
detailed routing; IR drop. The synthesis read three files that design.json
does not list yet (``dcmb_booth_encode.sv``, ``dcmb_booth_rows.sv``,
``dcmb_compressor.sv``).
