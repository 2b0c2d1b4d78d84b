// Cross-lane sum, slicer and error scaling of the combining loop.
// While a carrier's branches are read in the lanes, a lookup pipeline finds
// its class, layer, modulation and pilot value from its tags. When the lane
// sums arrive, the slicer rounds and saturates the combined carrier, hands it
// to the output formatter, decides the reference point, and returns the error
// scaled by the channel's step over the branch power to the lanes.
module dcmb_slicer #(
  parameter int LANES = 2,
  localparam int PHASE_BITS = $clog2(32 / LANES)
) (
  input  logic                   clk,
  input  logic                   rst,

  // loop timing and the carrier in its first slot
  input  logic                   loop_enable,
  input  logic [PHASE_BITS-1:0]  phase,
  input  logic                   start_valid,
  input  logic [3:0]             start_chan,
  input  logic [12:0]            start_carrier,
  input  logic [7:0]             start_symbol,

  input  logic [16*32-1:0]       chan_cfg,

  // lanes
  input  logic [LANES-1:0][37:0] lane_sum_real,
  input  logic [LANES-1:0][37:0] lane_sum_imag,
  input  logic [LANES-1:0][36:0] lane_power,
  output logic [31:0]            update_value,
  output logic                   update_apply,

  // output formatter
  output logic                   out_valid,
  output logic [31:0]            out_data,
  output logic [7:0]             out_exp,
  output logic [3:0]             out_chan,
  output logic [12:0]            out_carrier,
  output logic [7:0]             out_symbol,
  output logic [1:0]             out_class
);

  localparam int BRANCHES = 32 / LANES;

  // Phases of the slot. The lookups run in the carrier's first slot, the
  // arithmetic in its second, one stage per phase.
  localparam logic [PHASE_BITS-1:0] LOOKUP_TAGS = PHASE_BITS'(0);
  localparam int LOOKUP_SEGMENT = 1;
  localparam int LOOKUP_LAYER = 2;
  localparam int LOOKUP_PRBS = 3;
  localparam logic [PHASE_BITS-1:0] LOOKUP_DONE = PHASE_BITS'(BRANCHES - 1);
  localparam int STAGE_CAPTURE = 6;
  localparam int STAGE_SUM = 7;
  localparam int STAGE_SATURATE = 8;
  localparam int STAGE_ERROR = 9;
  localparam int STAGE_SHIFT = 10;

  // classes and slicer modes
  localparam logic [1:0] CLASS_DATA = 2'd0;
  localparam logic [1:0] CLASS_PILOT = 2'd1;
  localparam logic [1:0] CLASS_TMCC = 2'd2;
  localparam logic [1:0] CLASS_AC = 2'd3;
  localparam logic [1:0] MODE_QPSK = 2'd0;
  localparam logic [1:0] MODE_16QAM = 2'd1;
  localparam logic [1:0] MODE_64QAM = 2'd2;
  localparam logic [1:0] MODE_PILOT = 2'd3;

  localparam logic [12:0] LAST_CARRIER = 13'd5616;
  localparam int SEGMENT_CARRIERS = 432;

  // carrier positions, from the specification's class table
  localparam int TMCC_COUNT = 52;
  localparam int AC_COUNT = 104;

  localparam logic [TMCC_COUNT-1:0][12:0] TMCC_CARRIERS = {
    13'd70, 13'd133, 13'd233, 13'd410, 13'd476, 13'd587, 13'd697, 13'd787,
    13'd947, 13'd1033, 13'd1165, 13'd1289, 13'd1319, 13'd1474, 13'd1537, 13'd1637,
    13'd1814, 13'd1880, 13'd1991, 13'd2101, 13'd2191, 13'd2351, 13'd2437, 13'd2569,
    13'd2693, 13'd2723, 13'd2878, 13'd2941, 13'd3041, 13'd3218, 13'd3284, 13'd3395,
    13'd3505, 13'd3595, 13'd3755, 13'd3841, 13'd3973, 13'd4097, 13'd4127, 13'd4282,
    13'd4345, 13'd4445, 13'd4622, 13'd4688, 13'd4799, 13'd4909, 13'd4999, 13'd5159,
    13'd5245, 13'd5377, 13'd5501, 13'd5531
  };

  localparam logic [AC_COUNT-1:0][12:0] AC_CARRIERS = {
    13'd10, 13'd28, 13'd161, 13'd191, 13'd277, 13'd316, 13'd335, 13'd425,
    13'd452, 13'd472, 13'd614, 13'd640, 13'd683, 13'd727, 13'd832, 13'd853,
    13'd868, 13'd953, 13'd1012, 13'd1061, 13'd1088, 13'd1144, 13'd1195, 13'd1277,
    13'd1394, 13'd1397, 13'd1414, 13'd1432, 13'd1565, 13'd1595, 13'd1681, 13'd1720,
    13'd1739, 13'd1829, 13'd1856, 13'd1876, 13'd2018, 13'd2044, 13'd2087, 13'd2131,
    13'd2236, 13'd2257, 13'd2272, 13'd2357, 13'd2416, 13'd2465, 13'd2492, 13'd2548,
    13'd2599, 13'd2681, 13'd2798, 13'd2801, 13'd2818, 13'd2836, 13'd2969, 13'd2999,
    13'd3085, 13'd3124, 13'd3143, 13'd3233, 13'd3260, 13'd3280, 13'd3422, 13'd3448,
    13'd3491, 13'd3535, 13'd3640, 13'd3661, 13'd3676, 13'd3761, 13'd3820, 13'd3869,
    13'd3896, 13'd3952, 13'd4003, 13'd4085, 13'd4202, 13'd4205, 13'd4222, 13'd4240,
    13'd4373, 13'd4403, 13'd4489, 13'd4528, 13'd4547, 13'd4637, 13'd4664, 13'd4684,
    13'd4826, 13'd4852, 13'd4895, 13'd4939, 13'd5044, 13'd5065, 13'd5080, 13'd5165,
    13'd5224, 13'd5273, 13'd5300, 13'd5356, 13'd5407, 13'd5489, 13'd5606, 13'd5609
  };

  // segment f from the low band edge: its segment number and PRBS start value
  localparam logic [12:0][3:0] SEGMENT_NUMBER = {
    4'd12, 4'd10, 4'd8, 4'd6, 4'd4, 4'd2, 4'd0, 4'd1, 4'd3, 4'd5, 4'd7, 4'd9, 4'd11
  };

  localparam logic [12:0][10:0] PRBS_START = {
    11'h09C, 11'h7A5, 11'h312, 11'h5D2, 11'h353, 11'h73D, 11'h10B,
    11'h736, 11'h119, 11'h389, 11'h4A0, 11'h6E5, 11'h7FF
  };

  // constellation levels and thresholds on each axis, Q1.15
  localparam logic signed [15:0] PILOT_LEVEL = 16'sd21845;
  localparam logic signed [15:0] QPSK_LEVEL = 16'sd11585;
  localparam logic [3:0][15:0] LEVELS_16QAM = {16'sd15543, 16'sd5181, -16'sd5181, -16'sd15543};
  localparam logic [7:0][15:0] LEVELS_64QAM = {
    16'sd17697, 16'sd12641, 16'sd7584, 16'sd2528, -16'sd2528, -16'sd7584, -16'sd12641, -16'sd17697
  };
  localparam logic [2:0][23:0] THRESHOLDS_16QAM = {24'sd10362, 24'sd0, -24'sd10362};
  localparam logic [6:0][23:0] THRESHOLDS_64QAM = {
    24'sd15169, 24'sd10112, 24'sd5056, 24'sd0, -24'sd5056, -24'sd10112, -24'sd15169
  };

  // PRBS register after 2^i carriers from each unit vector, for i = 0 .. 8
  function automatic logic [8:0][10:0][10:0] prbs_jumps();
    logic [10:0] state;
    for (int power = 0; power < 9; power++) begin
      for (int column = 0; column < 11; column++) begin
        state = 11'(1) << column;
        for (int step = 0; step < (1 << power); step++) begin
          state = {state[2] ^ state[0], state[10:1]};
        end
        prbs_jumps[power][column] = state;
      end
    end
  endfunction

  localparam logic [8:0][10:0][10:0] PRBS_JUMPS = prbs_jumps();

  function automatic logic [10:0] prbs_jump(logic [10:0] state, int power);
    prbs_jump = '0;
    for (int column = 0; column < 11; column++) begin
      if (state[column]) begin
        prbs_jump = prbs_jump ^ PRBS_JUMPS[power][column];
      end
    end
  endfunction

  function automatic logic [15:0] saturate(logic [23:0] value);
    if (value[23:15] == '0 || value[23:15] == '1) begin
      saturate = value[15:0];
    end else begin
      saturate = value[23] ? 16'h8000 : 16'h7FFF;
    end
  endfunction

  // Enables of the stages. The loop holds only at a slot boundary, so the
  // enable of phase p can be registered from phase p-1. Phase 0 can follow a
  // hold and is decoded directly.
  logic        lookup_tags_enable;
  logic [10:1] at_phase;
  logic        at_last_phase;

  assign lookup_tags_enable = loop_enable && phase == LOOKUP_TAGS;

  always_ff @(posedge clk) begin
    if (rst) begin
      at_phase <= '0;
      at_last_phase <= 1'b0;
    end else begin
      for (int step = 1; step <= 10; step++) begin
        at_phase[step] <= loop_enable && phase == PHASE_BITS'(step - 1);
      end
      at_last_phase <= loop_enable && phase == LOOKUP_DONE - PHASE_BITS'(1);
    end
  end

  // Lookup 1: compares on the carrier index, channel configuration
  logic [21:4] config_word;
  logic [11:0] segment_above;
  logic        tmcc_hit;
  logic        ac_hit;
  logic [4:0]  digit_sum;
  logic [2:0]  digit_fold;
  logic        multiple_of_3;
  logic        scattered_pilot;

  assign config_word = chan_cfg[32*start_chan+4 +: 18];

  always_comb begin
    for (int segment = 0; segment < 12; segment++) begin
      segment_above[segment] = start_carrier >= 13'(SEGMENT_CARRIERS * (segment + 1));
    end
    tmcc_hit = 1'b0;
    for (int entry = 0; entry < TMCC_COUNT; entry++) begin
      tmcc_hit = tmcc_hit | (start_carrier == TMCC_CARRIERS[entry]);
    end
    ac_hit = 1'b0;
    for (int entry = 0; entry < AC_COUNT; entry++) begin
      ac_hit = ac_hit | (start_carrier == AC_CARRIERS[entry]);
    end
  end

  // k mod 3 from the sum of its base-4 digits, folded once more
  always_comb begin
    digit_sum = 5'(start_carrier[12]);
    for (int digit = 0; digit < 6; digit++) begin
      digit_sum = digit_sum + 5'(start_carrier[2*digit +: 2]);
    end
    digit_fold = 3'(digit_sum[1:0]) + 3'(digit_sum[3:2]) + 3'(digit_sum[4]);
  end

  // Scattered pilots sit where k mod 12 = 3 (n mod 4), that is where k is a
  // multiple of 3 and k mod 4 = -n mod 4.
  assign multiple_of_3 = digit_fold == 3'd0 || digit_fold == 3'd3 || digit_fold == 3'd6;
  assign scattered_pilot = multiple_of_3 && start_carrier[1:0] == 2'(-start_symbol[1:0]);

  logic [12:0] lookup_carrier;
  logic [11:0] lookup_segment_above;
  logic        lookup_pilot;
  logic        lookup_tmcc;
  logic        lookup_ac;
  logic [3:0]  lookup_step;
  logic [3:0]  lookup_seg_a;
  logic [3:0]  lookup_seg_b;
  logic [1:0]  lookup_mod_a;
  logic [1:0]  lookup_mod_b;
  logic [1:0]  lookup_mod_c;

  always_ff @(posedge clk) begin
    if (lookup_tags_enable) begin
      lookup_carrier <= start_carrier;
      lookup_segment_above <= segment_above;
      lookup_pilot <= scattered_pilot || start_carrier == LAST_CARRIER;
      lookup_tmcc <= tmcc_hit;
      lookup_ac <= ac_hit;
      lookup_step <= config_word[7:4];
      lookup_seg_a <= config_word[11:8];
      lookup_seg_b <= config_word[15:12];
      lookup_mod_a <= config_word[17:16];
      lookup_mod_b <= config_word[19:18];
      lookup_mod_c <= config_word[21:20];
    end
  end

  // Lookup 2: segment position and class. The thermometer of segment
  // boundaries becomes one-hot, which selects the segment's constants.
  // Carrier 5,616 counts as the last carrier of segment 12.
  logic [12:0] segment_hot;
  logic [12:0] base;
  logic [3:0]  number;
  logic [10:0] start_value;
  logic [1:0]  carrier_class;

  assign segment_hot = {lookup_segment_above, 1'b1} & ~{1'b0, lookup_segment_above};

  always_comb begin
    base = '0;
    number = '0;
    start_value = '0;
    for (int index = 0; index < 13; index++) begin
      if (segment_hot[index]) begin
        base = base | 13'(SEGMENT_CARRIERS * index);
        number = number | SEGMENT_NUMBER[index];
        start_value = start_value | PRBS_START[index];
      end
    end
    if (lookup_pilot) begin
      carrier_class = CLASS_PILOT;
    end else if (lookup_tmcc) begin
      carrier_class = CLASS_TMCC;
    end else if (lookup_ac) begin
      carrier_class = CLASS_AC;
    end else begin
      carrier_class = CLASS_DATA;
    end
  end

  logic [12:0] segment_carrier;
  logic [12:0] segment_base;
  logic [3:0]  segment_number;
  logic [10:0] segment_prbs;
  logic [1:0]  segment_class;

  always_ff @(posedge clk) begin
    if (at_phase[LOOKUP_SEGMENT]) begin
      segment_carrier <= lookup_carrier;
      segment_base <= base;
      segment_number <= number;
      segment_prbs <= start_value;
      segment_class <= carrier_class;
    end
  end

  // Lookup 3: offset in the segment, layer and slicer mode
  logic [4:0] layer_b_end;
  logic [1:0] layer_code;
  logic [1:0] mode;
  logic       may_update;

  assign layer_b_end = 5'(lookup_seg_a) + 5'(lookup_seg_b);

  always_comb begin
    if (segment_number < lookup_seg_a) begin
      layer_code = lookup_mod_a;
    end else if (5'(segment_number) < layer_b_end) begin
      layer_code = lookup_mod_b;
    end else begin
      layer_code = lookup_mod_c;
    end
    if (segment_class == CLASS_PILOT) begin
      mode = MODE_PILOT;
      may_update = 1'b1;
    end else begin
      mode = layer_code;
      may_update = segment_class == CLASS_DATA && layer_code != 2'd3;
    end
  end

  logic [8:0]  prbs_offset;
  logic [10:0] prbs_state;
  logic [1:0]  layer_mode;
  logic        layer_may_update;
  logic [1:0]  layer_class;
  logic [5:0]  layer_shift_base;

  always_ff @(posedge clk) begin
    if (at_phase[LOOKUP_LAYER]) begin
      prbs_offset <= 9'(segment_carrier - segment_base);
      prbs_state <= segment_prbs;
      layer_mode <= mode;
      layer_may_update <= may_update;
      layer_class <= segment_class;
      layer_shift_base <= 6'(lookup_step) - 6'd30;
    end
  end

  // Lookups 4 to 8: move the PRBS register by the offset, two bits of it per
  // phase, so the pilot value needs no carrier order.
  logic [4:0][10:0] prbs_jumped;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 5; pair++) begin
      if (at_phase[LOOKUP_PRBS+pair]) begin
        if (pair == 0) begin
          prbs_jumped[pair] <= jump_pair(prbs_state, prbs_offset, 0);
        end else begin
          prbs_jumped[pair] <= jump_pair(prbs_jumped[pair-1], prbs_offset, pair);
        end
      end
    end
  end

  function automatic logic [10:0] jump_pair(logic [10:0] state, logic [8:0] offset, int pair);
    jump_pair = state;
    if (offset[2*pair]) begin
      jump_pair = prbs_jump(jump_pair, 2 * pair);
    end
    if (pair < 4 && offset[2*pair+1]) begin
      jump_pair = prbs_jump(jump_pair, 2 * pair + 1);
    end
  endfunction

  // carrier description for its second slot
  logic        info_valid;
  logic [3:0]  info_chan;
  logic [12:0] info_carrier;
  logic [7:0]  info_symbol;
  logic [1:0]  info_class;
  logic [1:0]  info_mode;
  logic        info_pilot_negative;
  logic        info_may_update;
  logic [5:0]  info_shift_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      info_valid <= 1'b0;
    end else if (at_last_phase) begin
      info_valid <= start_valid;
    end
    if (at_last_phase) begin
      info_chan <= start_chan;
      info_carrier <= start_carrier;
      info_symbol <= start_symbol;
      info_class <= layer_class;
      info_mode <= layer_mode;
      info_pilot_negative <= prbs_jumped[4][0];
      info_may_update <= layer_may_update;
      info_shift_base <= layer_shift_base;
    end
  end

  // Stage 20: lane sums registered at the cross-lane adder
  logic [LANES-1:0][37:0] captured_real;
  logic [LANES-1:0][37:0] captured_imag;
  logic [LANES-1:0][36:0] captured_power;

  always_ff @(posedge clk) begin
    if (at_phase[STAGE_CAPTURE]) begin
      captured_real <= lane_sum_real;
      captured_imag <= lane_sum_imag;
      captured_power <= lane_power;
    end
  end

  // Stage 21: cross-lane sum with half an LSB added, rounded to even. At a
  // tie in the 14 bits dropped the biased value is the upper neighbour, and
  // clearing its LSB gives the even one. The value is registered twice,
  // because the threshold compares load it heavily.
  logic [37:0] biased_real;
  logic [37:0] biased_imag;
  logic [13:0] dropped_real;
  logic [13:0] dropped_imag;
  logic [36:0] power_sum;

  always_comb begin
    biased_real = 38'h2000;
    biased_imag = 38'h2000;
    dropped_real = '0;
    dropped_imag = '0;
    power_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      biased_real = biased_real + captured_real[lane];
      biased_imag = biased_imag + captured_imag[lane];
      dropped_real = dropped_real + captured_real[lane][13:0];
      dropped_imag = dropped_imag + captured_imag[lane][13:0];
      power_sum = power_sum + captured_power[lane];
    end
  end

  logic [23:0] even_real;
  logic [23:0] even_imag;
  logic [23:0] decide_real;
  logic [23:0] decide_imag;
  logic [36:0] power;

  always_ff @(posedge clk) begin
    if (at_phase[STAGE_SUM]) begin
      even_real <= {biased_real[37:15], biased_real[14] & (dropped_real != 14'h2000)};
      even_imag <= {biased_imag[37:15], biased_imag[14] & (dropped_imag != 14'h2000)};
      decide_real <= {biased_real[37:15], biased_real[14] & (dropped_real != 14'h2000)};
      decide_imag <= {biased_imag[37:15], biased_imag[14] & (dropped_imag != 14'h2000)};
      power <= power_sum;
    end
  end

  // Stage 22: saturate, compare with the thresholds, find the exponent
  // Threshold compares, with the level index formed in the next stage. The
  // zero threshold of both tables is one compare.
  typedef struct packed {
    logic [6:0] above_64;
    logic       above_16_high;
    logic       above_16_low;
  } compares_t;

  function automatic compares_t compare(logic [23:0] value);
    for (int threshold = 0; threshold < 7; threshold++) begin
      compare.above_64[threshold] = $signed(value) >= $signed(THRESHOLDS_64QAM[threshold]);
    end
    compare.above_16_high = $signed(value) >= $signed(THRESHOLDS_16QAM[2]);
    compare.above_16_low = $signed(value) >= $signed(THRESHOLDS_16QAM[0]);
  endfunction

  function automatic logic [2:0] level_index(compares_t compares, logic [1:0] slicer_mode);
    logic [6:0] above;
    above = compares.above_64;
    case (slicer_mode)
      MODE_64QAM: begin
        level_index[2] = above[3];
        level_index[1] = above[3] ? above[5] : above[1];
        level_index[0] = above[{level_index[2:1], 1'b0}];
      end
      MODE_16QAM: begin
        level_index[2] = 1'b0;
        level_index[1] = above[3];
        level_index[0] = above[3] ? compares.above_16_high : compares.above_16_low;
      end
      default: begin
        level_index = {2'b00, above[3]};
      end
    endcase
  endfunction

  // leading one of the power, found per 8-bit chunk
  logic [39:0] power_padded;
  logic [4:0]  chunk_nonzero;
  logic [4:0][2:0] chunk_top;
  logic [5:0]  power_top;
  logic        power_zero;

  assign power_padded = {3'b000, power};

  always_comb begin
    for (int chunk = 0; chunk < 5; chunk++) begin
      chunk_nonzero[chunk] = |power_padded[8*chunk +: 8];
      chunk_top[chunk] = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (power_padded[8*chunk+bit_index]) begin
          chunk_top[chunk] = 3'(bit_index);
        end
      end
    end
    power_top = '0;
    for (int chunk = 0; chunk < 5; chunk++) begin
      if (chunk_nonzero[chunk]) begin
        power_top = {3'(chunk), chunk_top[chunk]};
      end
    end
  end

  assign power_zero = chunk_nonzero == '0;

  logic [15:0] output_real;
  logic [15:0] output_imag;
  compares_t   compares_real;
  compares_t   compares_imag;
  logic [7:0]  exponent;
  logic [5:0]  shift;
  logic        carrier_updates;

  always_ff @(posedge clk) begin
    if (rst) begin
      carrier_updates <= 1'b0;
    end else if (at_phase[STAGE_SATURATE]) begin
      carrier_updates <= info_valid && info_may_update && !power_zero;
    end
    if (at_phase[STAGE_SATURATE]) begin
      output_real <= saturate(even_real);
      output_imag <= saturate(even_imag);
      compares_real <= compare(decide_real);
      compares_imag <= compare(decide_imag);
      exponent <= power_zero ? 8'h80 : 8'(power_top) - 8'd30;
      shift <= power_top + info_shift_base;
    end
  end

  // Stage 23: reference point and error, and the carrier to the output
  logic [2:0]  index_real;
  logic [2:0]  index_imag;
  logic [15:0] reference_real;
  logic [15:0] reference_imag;

  assign index_real = level_index(compares_real, info_mode);
  assign index_imag = level_index(compares_imag, info_mode);

  always_comb begin
    case (info_mode)
      MODE_PILOT: begin
        reference_real = info_pilot_negative ? -PILOT_LEVEL : PILOT_LEVEL;
        reference_imag = '0;
      end
      MODE_64QAM: begin
        reference_real = LEVELS_64QAM[index_real];
        reference_imag = LEVELS_64QAM[index_imag];
      end
      MODE_16QAM: begin
        reference_real = LEVELS_16QAM[index_real[1:0]];
        reference_imag = LEVELS_16QAM[index_imag[1:0]];
      end
      MODE_QPSK: begin
        reference_real = index_real[0] ? QPSK_LEVEL : -QPSK_LEVEL;
        reference_imag = index_imag[0] ? QPSK_LEVEL : -QPSK_LEVEL;
      end
    endcase
  end

  typedef struct packed {
    logic       left;
    logic [4:0] right_amount;
    logic [4:0] left_amount;
  } shift_t;

  logic [16:0] error_real;
  logic [16:0] error_imag;
  shift_t      shift_real;
  shift_t      shift_imag;
  logic        error_updates;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_updates <= 1'b0;
    end else if (at_phase[STAGE_ERROR]) begin
      error_updates <= carrier_updates;
    end
    if (at_phase[STAGE_ERROR]) begin
      error_real <= {reference_real[15], reference_real} - {output_real[15], output_real};
      error_imag <= {reference_imag[15], reference_imag} - {output_imag[15], output_imag};
      shift_real <= '{left: shift[5], right_amount: shift[4:0], left_amount: 5'(-shift)};
      shift_imag <= '{left: shift[5], right_amount: shift[4:0], left_amount: 5'(-shift)};
    end
  end

  assign out_valid = at_phase[STAGE_ERROR] && info_valid;
  assign out_data = {output_real, output_imag};
  assign out_exp = exponent;
  assign out_chan = info_chan;
  assign out_carrier = info_carrier;
  assign out_symbol = info_symbol;
  assign out_class = info_class;

  // Stage 24: shift by h. Right shifts keep the round and sticky bits, left
  // shifts find whether the result leaves Q1.15. From a left shift of 16 on,
  // only a zero error fits, since even -1 becomes -65536.
  typedef struct packed {
    logic        left;
    logic        negative;
    logic [16:0] quotient;
    logic        increment;
    logic [15:0] shifted;
    logic        overflow;
  } scaled_t;

  function automatic scaled_t scale(logic [16:0] error, shift_t amount);
    logic [33:0] window;
    logic [16:0] outside;
    scale.left = amount.left;
    scale.negative = error[16];
    window = 34'($signed({error, 17'd0}) >>> amount.right_amount);
    scale.quotient = window[33:17];
    scale.increment = window[16] && (window[15:0] != '0 || window[17]);
    outside = (error ^ {17{error[16]}}) & ~(17'h07FFF >> amount.left_amount);
    scale.shifted = 16'(error << amount.left_amount);
    scale.overflow = outside != '0 || (amount.left_amount >= 5'd16 && error[16]);
  endfunction

  scaled_t scaled_real;
  scaled_t scaled_imag;
  logic    scaled_updates;

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_updates <= 1'b0;
    end else if (at_phase[STAGE_SHIFT]) begin
      scaled_updates <= error_updates;
    end
    if (at_phase[STAGE_SHIFT]) begin
      scaled_real <= scale(error_real, shift_real);
      scaled_imag <= scale(error_imag, shift_imag);
    end
  end

  // Stage 25: round and clamp, registered in each lane
  function automatic logic [15:0] clamp(scaled_t value);
    logic [16:0] sum;
    sum = value.quotient + 17'(value.increment);
    if (value.left) begin
      if (value.overflow) begin
        clamp = value.negative ? 16'h8000 : 16'h7FFF;
      end else begin
        clamp = value.shifted;
      end
    end else if (sum[16] != sum[15]) begin
      clamp = sum[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      clamp = sum[15:0];
    end
  endfunction

  assign update_value = {clamp(scaled_real), clamp(scaled_imag)};
  assign update_apply = scaled_updates;

endmodule
