// One lane of the combining loop.
// The lane keeps its branches' samples in two buffer macros and the weights of
// two runs in register banks. Each cycle of a carrier's slot it multiplies one
// weight by one sample into a carry-save accumulator, and squares the sample
// into the branch power. Once the slicer returns the scaled error, the lane
// reads each sample again and adds the gradient to its weight, which it writes
// back exactly 30 cycles (46 with one lane) after that weight's first read.
module dcmb_lane #(
  parameter int LANES = 2,
  parameter int INDEX = 0,
  localparam int PHASE_BITS = $clog2(32 / LANES),
  localparam int SLOT_BITS = $clog2(16 * LANES)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,

  // loop timing from the sequencer
  input  logic                          loop_enable,
  input  logic [PHASE_BITS-1:0]         phase,
  input  logic [2:0]                    flight_valid,
  input  logic [2:0][SLOT_BITS-1:0]     flight_slot,
  input  logic [1:0]                    flight_bank,

  // buffer writes from the input stage
  input  logic                          buf_we,
  input  logic [0:0]                    buf_lane,
  input  logic [6:0]                    buf_addr,
  input  logic [127:0]                  buf_data,

  // weight link
  input  logic                          load_valid,
  input  logic                          load_bank,
  input  logic [2:0]                    load_index,
  input  logic [127:0]                  load_data,
  input  logic                          wb_req,
  input  logic                          wb_bank,
  input  logic [2:0]                    wb_index,
  output logic [127:0]                  wb_data,

  // slicer
  output logic [37:0]                   lane_sum_real,
  output logic [37:0]                   lane_sum_imag,
  output logic [36:0]                   lane_power,
  input  logic [31:0]                   update_value,
  input  logic                          update_apply
);

  localparam int BRANCHES = 32 / LANES;
  localparam int BEAT_BITS = $clog2(BRANCHES / 4);
  localparam int SUM_WIDTH = 38;
  localparam int POWER_WIDTH = 37;
  localparam int GRADIENT_WIDTH = 33;

  // Phases within the slot. A carrier's slot starts with the read of its
  // first beat, and its branch j meets its weight two cycles later, so phase
  // p is cycle p-2 of the specification's loop table, modulo the slot.
  localparam logic [PHASE_BITS-1:0] OPERAND_PHASE = PHASE_BITS'(2);
  localparam logic [PHASE_BITS-1:0] RESOLVE_PHASE = PHASE_BITS'(5);
  localparam logic [PHASE_BITS-1:0] GRADIENT_READ_PHASE = PHASE_BITS'(10);
  localparam logic [PHASE_BITS-1:0] UPDATE_PHASE = PHASE_BITS'(11);
  localparam logic [PHASE_BITS-1:0] GRADIENT_PHASE = PHASE_BITS'(12);

  // window of the next-but-one rule, in advancing cycles
  localparam int WRITE_DISTANCE_MIN = BRANCHES + 1;
  localparam int WRITE_DISTANCE_MAX = 2 * BRANCHES - 1;

  // loop clock
  logic loop_clk;

  dcmb_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_enable),
    .test_enable (test_enable),
    .gated_clk   (loop_clk)
  );

  // buffer read schedule
  logic                 combine_read;
  logic                 gradient_older;
  logic                 gradient_read;
  logic [BEAT_BITS-1:0] combine_beat;
  logic [BEAT_BITS-1:0] gradient_beat;
  logic [SLOT_BITS-1:0] gradient_slot;
  logic                 read_enable;
  logic [6:0]           read_address;
  logic                 write_enable;
  logic [127:0]         read_data;

  assign combine_read = phase[1:0] == 2'd0 && flight_valid[0];
  assign combine_beat = phase[PHASE_BITS-1:2];
  assign gradient_older = phase < GRADIENT_READ_PHASE;
  assign gradient_beat = phase[PHASE_BITS-1:2] - BEAT_BITS'(GRADIENT_READ_PHASE >> 2);
  assign gradient_slot = gradient_older ? flight_slot[2] : flight_slot[1];
  assign gradient_read = phase[1:0] == 2'd2 && (gradient_older ? flight_valid[2] : flight_valid[1]);
  assign read_enable = loop_enable && (combine_read || gradient_read);
  assign read_address = combine_read ? {flight_slot[0], combine_beat} : {gradient_slot, gradient_beat};
  assign write_enable = buf_we && buf_lane == 1'(INDEX);

  // buffer macros, one address for both halves of a beat
  dcmb_tp_ram u_buffer_high (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:64]),
    .write_enable  (write_enable),
    .write_address (buf_addr),
    .write_data    (buf_data[127:64])
  );

  dcmb_tp_ram u_buffer_low (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:0]),
    .write_enable  (write_enable),
    .write_address (buf_addr),
    .write_data    (buf_data[63:0])
  );

  // Sample registers. A read beat is taken in the cycle after its read and
  // then shifted down one branch per cycle. The gradient multiply uses the
  // samples only as Booth multipliers, so they are kept encoded, and the
  // branch in use is held once for each of its two product trees.
  logic [127:0]     combine_samples;
  logic [3:0][47:0] beat_digits;
  logic [3:1][47:0] gradient_digits;
  logic [47:0]      gradient_real_digits;
  logic [47:0]      gradient_imag_digits;

  for (genvar sample = 0; sample < 4; sample++) begin : g_beat_digits
    dcmb_booth_encode u_real (
      .value    (read_data[32*sample+16 +: 16]),
      .negative (beat_digits[sample][47:40]),
      .single   (beat_digits[sample][39:32]),
      .double   (beat_digits[sample][31:24])
    );

    dcmb_booth_encode u_imag (
      .value    (read_data[32*sample +: 16]),
      .negative (beat_digits[sample][23:16]),
      .single   (beat_digits[sample][15:8]),
      .double   (beat_digits[sample][7:0])
    );
  end

  always_ff @(posedge loop_clk) begin
    if (phase[1:0] == 2'd1) begin
      combine_samples <= read_data;
    end else begin
      combine_samples <= combine_samples >> 32;
    end
    if (phase[1:0] == 2'd3) begin
      gradient_real_digits <= beat_digits[0];
      gradient_imag_digits <= beat_digits[0];
      gradient_digits <= beat_digits[3:1];
    end else begin
      gradient_real_digits <= gradient_digits[1];
      gradient_imag_digits <= gradient_digits[1];
      gradient_digits <= gradient_digits >> 48;
    end
  end

  // weight banks
  logic [31:0]              weights [2][BRANCHES];
  logic                     write_valid;
  logic [1:0][BRANCHES-1:0] write_select;
  logic [PHASE_BITS-1:0]    write_branch;
  logic [31:0]              write_value;
  logic                     write_fire;

  assign write_fire = loop_enable && write_valid;

  // Load beats are registered at the lane before they fan out to the bank,
  // so the last beat lands a cycle after the store reports the bank loaded.
  // The first read of that bank comes at least three cycles later.
  logic         load_held;
  logic         load_bank_held;
  logic [2:0]   load_index_held;
  logic [127:0] load_data_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_held <= 1'b0;
    end else begin
      load_held <= load_valid;
    end
    load_bank_held <= load_bank;
    load_index_held <= load_index;
    load_data_held <= load_data;
  end

  // Loads come from the store only into the bank that the loop does not use,
  // so a load and a loop write never meet on one weight.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int branch = 0; branch < BRANCHES; branch++) begin
        if (load_held && load_bank_held == 1'(bank) && load_index_held == 3'(branch / 4)) begin
          weights[bank][branch] <= load_data_held[32*(branch%4) +: 32];
        end else if (write_fire && write_select[bank][branch]) begin
          weights[bank][branch] <= write_value;
        end
      end
    end
  end

  // write-back answer, two cycles after the request
  logic       wb_pending;
  logic       wb_bank_held;
  logic [2:0] wb_index_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_pending <= 1'b0;
    end else begin
      wb_pending <= wb_req;
    end
    wb_bank_held <= wb_bank;
    wb_index_held <= wb_index;
  end

  always_ff @(posedge clk) begin
    for (int beat = 0; beat < BRANCHES / 4; beat++) begin
      if (wb_pending && wb_index_held == 3'(beat)) begin
        for (int weight = 0; weight < 4; weight++) begin
          wb_data[32*weight +: 32] <= weights[wb_bank_held][4*beat+weight];
        end
      end
    end
  end

  // operand stage
  logic                  operand_older;
  logic                  operand_valid;
  logic                  operand_parity;
  logic [PHASE_BITS-1:0] operand_branch;
  logic [47:0]           sample_digits;

  assign operand_older = phase < OPERAND_PHASE;
  assign operand_valid = operand_older ? flight_valid[1] : flight_valid[0];
  assign operand_parity = operand_older ? flight_slot[1][0] : flight_slot[0][0];
  assign operand_branch = phase - OPERAND_PHASE;

  dcmb_booth_encode u_sample_real_digits (
    .value    (combine_samples[31:16]),
    .negative (sample_digits[47:40]),
    .single   (sample_digits[39:32]),
    .double   (sample_digits[31:24])
  );

  dcmb_booth_encode u_sample_imag_digits (
    .value    (combine_samples[15:0]),
    .negative (sample_digits[23:16]),
    .single   (sample_digits[15:8]),
    .double   (sample_digits[7:0])
  );

  // The weight to read is selected one cycle ahead, one-hot. Phases 0 and 1
  // belong to the carrier that moves to the second position at the boundary.
  logic [1:0][BRANCHES-1:0] operand_select;
  logic                     select_bank;
  logic [PHASE_BITS-1:0]    select_branch;
  logic [31:0]              operand_read;

  assign select_bank = phase == '0 ? flight_bank[1] : flight_bank[0];
  assign select_branch = phase - OPERAND_PHASE + PHASE_BITS'(1);

  always_ff @(posedge loop_clk) begin
    operand_select <= '0;
    operand_select[select_bank][select_branch] <= 1'b1;
  end

  always_comb begin
    operand_read = '0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int branch = 0; branch < BRANCHES; branch++) begin
        if (operand_select[bank][branch]) begin
          operand_read = operand_read | weights[bank][branch];
        end
      end
    end
  end

  // Operands are registered once per product tree, which keeps the load on
  // every Booth select line to one multiply.
  logic [31:0] real_weight;
  logic [31:0] imag_weight;
  logic [31:0] power_sample;
  logic [47:0] real_digits;
  logic [47:0] imag_digits;
  logic [47:0] power_digits;

  always_ff @(posedge loop_clk) begin
    real_weight <= operand_read;
    imag_weight <= operand_read;
    power_sample <= combine_samples[31:0];
    real_digits <= sample_digits;
    imag_digits <= sample_digits;
    power_digits <= sample_digits;
  end

  // Combining multiply, first stage: partial products of
  // real = wr xr + wi (-xi), imag = wr xi + wi xr, power = xr xr + xi xi
  logic [17:0][SUM_WIDTH-1:0]   product_real_rows;
  logic [17:0][SUM_WIDTH-1:0]   product_imag_rows;
  logic [17:0][POWER_WIDTH-1:0] square_rows;

  dcmb_booth_rows #(.WIDTH(SUM_WIDTH)) u_rows_wr_xr (
    .multiplicand (real_weight[31:16]),
    .negative     (real_digits[47:40]),
    .single       (real_digits[39:32]),
    .double       (real_digits[31:24]),
    .rows         (product_real_rows[8:0])
  );

  dcmb_booth_rows #(.WIDTH(SUM_WIDTH)) u_rows_wi_xi (
    .multiplicand (real_weight[15:0]),
    .negative     (~real_digits[23:16]),
    .single       (real_digits[15:8]),
    .double       (real_digits[7:0]),
    .rows         (product_real_rows[17:9])
  );

  dcmb_booth_rows #(.WIDTH(SUM_WIDTH)) u_rows_wr_xi (
    .multiplicand (imag_weight[31:16]),
    .negative     (imag_digits[23:16]),
    .single       (imag_digits[15:8]),
    .double       (imag_digits[7:0]),
    .rows         (product_imag_rows[8:0])
  );

  dcmb_booth_rows #(.WIDTH(SUM_WIDTH)) u_rows_wi_xr (
    .multiplicand (imag_weight[15:0]),
    .negative     (imag_digits[47:40]),
    .single       (imag_digits[39:32]),
    .double       (imag_digits[31:24]),
    .rows         (product_imag_rows[17:9])
  );

  dcmb_booth_rows #(.WIDTH(POWER_WIDTH)) u_rows_xr_xr (
    .multiplicand (power_sample[31:16]),
    .negative     (power_digits[47:40]),
    .single       (power_digits[39:32]),
    .double       (power_digits[31:24]),
    .rows         (square_rows[8:0])
  );

  dcmb_booth_rows #(.WIDTH(POWER_WIDTH)) u_rows_xi_xi (
    .multiplicand (power_sample[15:0]),
    .negative     (power_digits[23:16]),
    .single       (power_digits[15:8]),
    .double       (power_digits[7:0]),
    .rows         (square_rows[17:9])
  );

  // Full adders are slow cells in this kit, so the first stage stops after
  // two levels of them, at eight rows.
  logic [7:0][SUM_WIDTH-1:0]   partial_real;
  logic [7:0][SUM_WIDTH-1:0]   partial_imag;
  logic [7:0][POWER_WIDTH-1:0] partial_power;

  dcmb_compressor #(.WIDTH(SUM_WIDTH), .INPUTS(18), .OUTPUTS(8)) u_reduce_real_a (
    .rows_in  (product_real_rows),
    .rows_out (partial_real)
  );

  dcmb_compressor #(.WIDTH(SUM_WIDTH), .INPUTS(18), .OUTPUTS(8)) u_reduce_imag_a (
    .rows_in  (product_imag_rows),
    .rows_out (partial_imag)
  );

  dcmb_compressor #(.WIDTH(POWER_WIDTH), .INPUTS(18), .OUTPUTS(8)) u_reduce_power_a (
    .rows_in  (square_rows),
    .rows_out (partial_power)
  );

  logic [7:0][SUM_WIDTH-1:0]   stage_a_real;
  logic [7:0][SUM_WIDTH-1:0]   stage_a_imag;
  logic [7:0][POWER_WIDTH-1:0] stage_a_power;

  always_ff @(posedge loop_clk) begin
    stage_a_real <= partial_real;
    stage_a_imag <= partial_imag;
    stage_a_power <= partial_power;
  end

  // second stage, down to sum and carry
  logic [1:0][SUM_WIDTH-1:0]   product_real;
  logic [1:0][SUM_WIDTH-1:0]   product_imag;
  logic [1:0][POWER_WIDTH-1:0] square;

  dcmb_compressor #(.WIDTH(SUM_WIDTH), .INPUTS(8), .OUTPUTS(2)) u_reduce_real_b (
    .rows_in  (stage_a_real),
    .rows_out (product_real)
  );

  dcmb_compressor #(.WIDTH(SUM_WIDTH), .INPUTS(8), .OUTPUTS(2)) u_reduce_imag_b (
    .rows_in  (stage_a_imag),
    .rows_out (product_imag)
  );

  dcmb_compressor #(.WIDTH(POWER_WIDTH), .INPUTS(8), .OUTPUTS(2)) u_reduce_power_b (
    .rows_in  (stage_a_power),
    .rows_out (square)
  );

  logic [1:0][SUM_WIDTH-1:0]   stage_b_real;
  logic [1:0][SUM_WIDTH-1:0]   stage_b_imag;
  logic [1:0][POWER_WIDTH-1:0] stage_b_power;

  always_ff @(posedge loop_clk) begin
    stage_b_real <= product_real;
    stage_b_imag <= product_imag;
    stage_b_power <= square;
  end

  // carry-save accumulators
  logic [1:0][SUM_WIDTH-1:0]   accumulator_real;
  logic [1:0][SUM_WIDTH-1:0]   accumulator_imag;
  logic [1:0][POWER_WIDTH-1:0] accumulator_power;
  logic [1:0][SUM_WIDTH-1:0]   next_real;
  logic [1:0][SUM_WIDTH-1:0]   next_imag;
  logic [1:0][POWER_WIDTH-1:0] next_power;

  dcmb_compressor #(.WIDTH(SUM_WIDTH), .INPUTS(4), .OUTPUTS(2)) u_accumulate_real (
    .rows_in  ({accumulator_real, stage_b_real}),
    .rows_out (next_real)
  );

  dcmb_compressor #(.WIDTH(SUM_WIDTH), .INPUTS(4), .OUTPUTS(2)) u_accumulate_imag (
    .rows_in  ({accumulator_imag, stage_b_imag}),
    .rows_out (next_imag)
  );

  dcmb_compressor #(.WIDTH(POWER_WIDTH), .INPUTS(4), .OUTPUTS(2)) u_accumulate_power (
    .rows_in  ({accumulator_power, stage_b_power}),
    .rows_out (next_power)
  );

  // Branch 0 of a carrier reaches the accumulator at the resolve phase, in
  // the same cycle as the previous carrier's total is resolved.
  always_ff @(posedge loop_clk) begin
    if (phase == RESOLVE_PHASE) begin
      accumulator_real <= stage_b_real;
      accumulator_imag <= stage_b_imag;
      accumulator_power <= stage_b_power;
      lane_sum_real <= accumulator_real[0] + accumulator_real[1];
      lane_sum_imag <= accumulator_imag[0] + accumulator_imag[1];
      lane_power <= accumulator_power[0] + accumulator_power[1];
    end else begin
      accumulator_real <= next_real;
      accumulator_imag <= next_imag;
      accumulator_power <= next_power;
    end
  end

  // scaled error from the slicer, one copy per product tree
  logic [31:0] gradient_real_update;
  logic [31:0] gradient_imag_update;
  logic        apply;
  logic        apply_bank;
  logic        apply_parity;

  always_ff @(posedge loop_clk) begin
    if (rst) begin
      apply <= 1'b0;
    end else if (phase == UPDATE_PHASE) begin
      apply <= update_apply && flight_valid[1];
    end
    if (phase == UPDATE_PHASE) begin
      gradient_real_update <= update_value;
      gradient_imag_update <= update_value;
      apply_bank <= flight_bank[1];
      apply_parity <= flight_slot[1][0];
    end
  end

  // Gradient multiply, first stage: u conj(x) as
  // real = ur xr + ui xi, imag = ui xr + ur (-xi)
  logic [17:0][GRADIENT_WIDTH-1:0] gradient_real_rows;
  logic [17:0][GRADIENT_WIDTH-1:0] gradient_imag_rows;

  dcmb_booth_rows #(.WIDTH(GRADIENT_WIDTH)) u_rows_ur_xr (
    .multiplicand (gradient_real_update[31:16]),
    .negative     (gradient_real_digits[47:40]),
    .single       (gradient_real_digits[39:32]),
    .double       (gradient_real_digits[31:24]),
    .rows         (gradient_real_rows[8:0])
  );

  dcmb_booth_rows #(.WIDTH(GRADIENT_WIDTH)) u_rows_ui_xi (
    .multiplicand (gradient_real_update[15:0]),
    .negative     (gradient_real_digits[23:16]),
    .single       (gradient_real_digits[15:8]),
    .double       (gradient_real_digits[7:0]),
    .rows         (gradient_real_rows[17:9])
  );

  dcmb_booth_rows #(.WIDTH(GRADIENT_WIDTH)) u_rows_ui_xr (
    .multiplicand (gradient_imag_update[15:0]),
    .negative     (gradient_imag_digits[47:40]),
    .single       (gradient_imag_digits[39:32]),
    .double       (gradient_imag_digits[31:24]),
    .rows         (gradient_imag_rows[8:0])
  );

  dcmb_booth_rows #(.WIDTH(GRADIENT_WIDTH)) u_rows_ur_xi (
    .multiplicand (gradient_imag_update[31:16]),
    .negative     (~gradient_imag_digits[23:16]),
    .single       (gradient_imag_digits[15:8]),
    .double       (gradient_imag_digits[7:0]),
    .rows         (gradient_imag_rows[17:9])
  );

  logic [7:0][GRADIENT_WIDTH-1:0] partial_gradient_real;
  logic [7:0][GRADIENT_WIDTH-1:0] partial_gradient_imag;

  dcmb_compressor #(.WIDTH(GRADIENT_WIDTH), .INPUTS(18), .OUTPUTS(8)) u_reduce_gradient_real_a (
    .rows_in  (gradient_real_rows),
    .rows_out (partial_gradient_real)
  );

  dcmb_compressor #(.WIDTH(GRADIENT_WIDTH), .INPUTS(18), .OUTPUTS(8)) u_reduce_gradient_imag_a (
    .rows_in  (gradient_imag_rows),
    .rows_out (partial_gradient_imag)
  );

  // gradient control, one set per stage
  logic [PHASE_BITS-1:0]    gradient_branch;
  logic                     gradient_a_valid;
  logic                     gradient_a_bank;
  logic                     gradient_a_parity;
  logic [PHASE_BITS-1:0]    gradient_a_branch;
  logic                     gradient_b_valid;
  logic [1:0][BRANCHES-1:0] gradient_b_select;
  logic                     gradient_b_parity;
  logic [PHASE_BITS-1:0]    gradient_b_branch;
  logic                     gradient_c_valid;
  logic [1:0][BRANCHES-1:0] gradient_c_select;
  logic                     gradient_c_parity;
  logic [PHASE_BITS-1:0]    gradient_c_branch;
  logic                     write_parity;

  assign gradient_branch = phase - GRADIENT_PHASE;

  logic [7:0][GRADIENT_WIDTH-1:0] gradient_a_real;
  logic [7:0][GRADIENT_WIDTH-1:0] gradient_a_imag;

  always_ff @(posedge loop_clk) begin
    gradient_a_real <= partial_gradient_real;
    gradient_a_imag <= partial_gradient_imag;
  end

  // second stage, down to sum and carry
  logic [1:0][GRADIENT_WIDTH-1:0] gradient_real;
  logic [1:0][GRADIENT_WIDTH-1:0] gradient_imag;

  dcmb_compressor #(.WIDTH(GRADIENT_WIDTH), .INPUTS(8), .OUTPUTS(2)) u_reduce_gradient_real_b (
    .rows_in  (gradient_a_real),
    .rows_out (gradient_real)
  );

  dcmb_compressor #(.WIDTH(GRADIENT_WIDTH), .INPUTS(8), .OUTPUTS(2)) u_reduce_gradient_imag_b (
    .rows_in  (gradient_a_imag),
    .rows_out (gradient_imag)
  );

  logic [1:0][GRADIENT_WIDTH-1:0] gradient_b_real;
  logic [1:0][GRADIENT_WIDTH-1:0] gradient_b_imag;

  always_ff @(posedge loop_clk) begin
    gradient_b_real <= gradient_real;
    gradient_b_imag <= gradient_imag;
  end

  // Third stage: resolve the gradient and read the weight. Whether the 15
  // bits below the rounding point are zero is found from sum and carry
  // directly, beside the adder: the sum is zero exactly when each bit's
  // propagate equals the OR of the two bits below it.
  logic [17:0]               resolved_real;
  logic [17:0]               resolved_imag;
  logic [14:0]               below_real;
  logic [14:0]               below_imag;

  assign resolved_real = 18'((gradient_b_real[0] + gradient_b_real[1]) >> 15);
  assign resolved_imag = 18'((gradient_b_imag[0] + gradient_b_imag[1]) >> 15);
  assign below_real = (gradient_b_real[0][14:0] ^ gradient_b_real[1][14:0])
                    ^ {gradient_b_real[0][13:0] | gradient_b_real[1][13:0], 1'b0};
  assign below_imag = (gradient_b_imag[0][14:0] ^ gradient_b_imag[1][14:0])
                    ^ {gradient_b_imag[0][13:0] | gradient_b_imag[1][13:0], 1'b0};

  logic [31:0] stored_weight;

  always_comb begin
    stored_weight = '0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int branch = 0; branch < BRANCHES; branch++) begin
        if (gradient_b_select[bank][branch]) begin
          stored_weight = stored_weight | weights[bank][branch];
        end
      end
    end
  end

  logic [17:0] step_real;
  logic [17:0] step_imag;
  logic        sticky_real;
  logic        sticky_imag;
  logic [31:0] old_weight;

  always_ff @(posedge loop_clk) begin
    step_real <= resolved_real;
    step_imag <= resolved_imag;
    sticky_real <= |below_real;
    sticky_imag <= |below_imag;
    old_weight <= stored_weight;
  end

  // fourth stage: round half to even, add, saturate
  logic        round_real;
  logic        round_imag;
  logic [17:0] total_real;
  logic [17:0] total_imag;
  logic [15:0] new_real;
  logic [15:0] new_imag;

  assign round_real = step_real[0] && (sticky_real || step_real[1]);
  assign round_imag = step_imag[0] && (sticky_imag || step_imag[1]);
  assign total_real = {{2{old_weight[31]}}, old_weight[31:16]} + {step_real[17], step_real[17:1]} + 18'(round_real);
  assign total_imag = {{2{old_weight[15]}}, old_weight[15:0]} + {step_imag[17], step_imag[17:1]} + 18'(round_imag);

  always_comb begin
    if (total_real[17:15] == 3'b000 || total_real[17:15] == 3'b111) begin
      new_real = total_real[15:0];
    end else begin
      new_real = total_real[17] ? 16'h8000 : 16'h7FFF;
    end
    if (total_imag[17:15] == 3'b000 || total_imag[17:15] == 3'b111) begin
      new_imag = total_imag[15:0];
    end else begin
      new_imag = total_imag[17] ? 16'h8000 : 16'h7FFF;
    end
  end

  always_ff @(posedge loop_clk) begin
    write_value <= {new_real, new_imag};
  end

  // control through the gradient stages
  always_ff @(posedge loop_clk) begin
    if (rst) begin
      gradient_a_valid <= 1'b0;
      gradient_b_valid <= 1'b0;
      gradient_c_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      gradient_a_valid <= apply;
      gradient_b_valid <= gradient_a_valid;
      gradient_c_valid <= gradient_b_valid;
      write_valid <= gradient_c_valid;
    end
    gradient_a_bank <= apply_bank;
    gradient_a_parity <= apply_parity;
    gradient_a_branch <= gradient_branch;
    gradient_b_select <= '0;
    gradient_b_select[gradient_a_bank][gradient_a_branch] <= 1'b1;
    gradient_b_parity <= gradient_a_parity;
    gradient_b_branch <= gradient_a_branch;
    gradient_c_select <= gradient_b_select;
    gradient_c_parity <= gradient_b_parity;
    gradient_c_branch <= gradient_b_branch;
    write_select <= gradient_c_select;
    write_parity <= gradient_c_parity;
    write_branch <= gradient_c_branch;
  end

  // Write distance check. Reads are stamped per branch and per slot parity,
  // because the next carrier reads each weight before this one writes it.
  logic [7:0] advance_count;
  logic [7:0] read_stamp [2][BRANCHES];
  logic [7:0] write_distance;

  assign write_distance = advance_count - read_stamp[write_parity][write_branch];

  always_ff @(posedge loop_clk) begin
    if (rst) begin
      advance_count <= '0;
    end else begin
      advance_count <= advance_count + 8'd1;
    end
    if (operand_valid) begin
      read_stamp[operand_parity][operand_branch] <= advance_count;
    end
  end

  always_ff @(posedge loop_clk) begin
    if (!rst && write_valid) begin
      assert (write_distance >= 8'(WRITE_DISTANCE_MIN) && write_distance <= 8'(WRITE_DISTANCE_MAX))
        else $error("lane %0d branch %0d written %0d advancing cycles after its read", INDEX, write_branch, write_distance);
    end
  end

endmodule
