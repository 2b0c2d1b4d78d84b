// Register file of the block on the core clock, behind the AXI front end.
// A command arrives as an edge of req_toggle and runs through three stages:
// capture, address decode, and execute, where the register is written or read
// and ack_toggle is returned. A WCMD write instead starts a weight store
// command and is acknowledged when the store reports it done.
module dcmb_regs (
  input  logic              clk,
  input  logic              rst,

  input  logic              req_toggle,
  input  logic              req_write,
  input  logic [11:0]       req_addr,
  input  logic [31:0]       req_wdata,
  input  logic [3:0]        req_wstrb,
  output logic              ack_toggle,
  output logic              resp_error,
  output logic [31:0]       resp_rdata,

  output logic [16*32-1:0]  chan_cfg,
  output logic              flush,
  input  logic              count_dropped,
  input  logic              count_discarded,
  input  logic              count_delivered,

  output logic              host_valid,
  output logic [1:0]        host_op,
  output logic [3:0]        host_chan,
  output logic [5:0]        host_group,
  output logic [4:0]        host_branch,
  output logic [31:0]       host_wdata,
  output logic [31:0]       init_weight,
  input  logic              host_done,
  input  logic              host_error,
  input  logic [31:0]       host_rdata,
  input  logic [15:0]       chan_busy
);

  localparam int CHANNELS = 16;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_IDLE = 12'h008;
  localparam logic [11:0] ADDR_DROPPED = 12'h00C;
  localparam logic [11:0] ADDR_DISCARDED = 12'h010;
  localparam logic [11:0] ADDR_DELIVERED = 12'h014;
  localparam logic [11:0] ADDR_INIT_WEIGHT = 12'h020;
  localparam logic [11:0] ADDR_WADDR = 12'h024;
  localparam logic [11:0] ADDR_WDATA = 12'h028;
  localparam logic [11:0] ADDR_WCMD = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h4443_4D42;
  localparam logic [1:0] OP_READ = 2'd1;

  // Select lines of the decode stage, one per register or group
  localparam int SEL_ID = 0;
  localparam int SEL_CTRL = 1;
  localparam int SEL_IDLE = 2;
  localparam int SEL_DROPPED = 3;
  localparam int SEL_DISCARDED = 4;
  localparam int SEL_DELIVERED = 5;
  localparam int SEL_INIT_WEIGHT = 6;
  localparam int SEL_WADDR = 7;
  localparam int SEL_WDATA = 8;
  localparam int SEL_WCMD = 9;
  localparam int SEL_CHAN_CFG = 10;
  localparam int SELECTS = 11;

  // CHAN_CFG fields as stored
  typedef struct packed {
    logic [1:0] mod_c;
    logic [1:0] mod_b;
    logic [1:0] mod_a;
    logic [3:0] seg_b;
    logic [3:0] seg_a;
    logic [3:0] step;
    logic       enable;
  } channel_config_t;

  localparam channel_config_t CONFIG_RESET = '{
    mod_c: 2'd0, mod_b: 2'd0, mod_a: 2'd0, seg_b: 4'd0, seg_a: 4'd0, step: 4'd2, enable: 1'b0
  };

  function automatic logic [31:0] config_word_of(input channel_config_t fields);
    return {10'd0, fields.mod_c, fields.mod_b, fields.mod_a, fields.seg_b, fields.seg_a, fields.step, 3'd0, fields.enable};
  endfunction

  logic seen_toggle;

  logic        capture_valid;
  logic        capture_write;
  logic [11:0] capture_addr;
  logic [31:0] capture_wdata;
  logic        capture_strobe_full;

  logic [SELECTS-1:0] capture_select;
  logic               capture_known;
  logic               capture_writable;
  logic               capture_error;
  channel_config_t    capture_config;

  logic               decode_valid;
  logic               decode_write;
  logic               decode_error;
  logic [SELECTS-1:0] decode_select;
  logic [3:0]         decode_channel;
  logic [31:0]        decode_wdata;
  channel_config_t    decode_config;

  logic               write_enable;
  logic [SELECTS-1:0] write_select;
  logic               host_start;
  logic               host_waiting;
  logic               flush_request;

  channel_config_t channel_config [CHANNELS];
  logic [CHANNELS-1:0] channel_enabled;
  logic [CHANNELS-1:0] idle_status;
  logic [15:0] dropped_count;
  logic [15:0] discarded_count;
  logic [31:0] delivered_count;
  logic [1:0]  dropped_full;
  logic [1:0]  discarded_full;
  logic [3:0]  delivered_full;
  logic [31:0] init_weight_value;
  logic [15:0] waddr_value;
  logic [31:0] wdata_value;

  logic [31:0] read_data;
  logic [31:0] config_word;

  // capture on a toggle edge
  always_ff @(posedge clk) begin
    if (rst) begin
      seen_toggle <= req_toggle;
      capture_valid <= 1'b0;
    end else begin
      seen_toggle <= req_toggle;
      capture_valid <= req_toggle != seen_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (req_toggle != seen_toggle) begin
      capture_write <= req_write;
      capture_addr <= req_addr;
      capture_wdata <= req_wdata;
      capture_strobe_full <= req_wstrb == 4'hF;
    end
  end

  // address decode
  always_comb begin
    capture_select = '0;
    capture_select[SEL_ID] = capture_addr == ADDR_ID;
    capture_select[SEL_CTRL] = capture_addr == ADDR_CTRL;
    capture_select[SEL_IDLE] = capture_addr == ADDR_IDLE;
    capture_select[SEL_DROPPED] = capture_addr == ADDR_DROPPED;
    capture_select[SEL_DISCARDED] = capture_addr == ADDR_DISCARDED;
    capture_select[SEL_DELIVERED] = capture_addr == ADDR_DELIVERED;
    capture_select[SEL_INIT_WEIGHT] = capture_addr == ADDR_INIT_WEIGHT;
    capture_select[SEL_WADDR] = capture_addr == ADDR_WADDR;
    capture_select[SEL_WDATA] = capture_addr == ADDR_WDATA;
    capture_select[SEL_WCMD] = capture_addr == ADDR_WCMD;
    capture_select[SEL_CHAN_CFG] = capture_addr[11:6] == 6'b0001_00 && capture_addr[1:0] == 2'b00;
  end

  assign capture_known = |capture_select;
  assign capture_writable = |(capture_select & (SELECTS'(1) << SEL_CTRL
                                                | SELECTS'(1) << SEL_INIT_WEIGHT
                                                | SELECTS'(1) << SEL_WADDR
                                                | SELECTS'(1) << SEL_WDATA
                                                | SELECTS'(1) << SEL_WCMD
                                                | SELECTS'(1) << SEL_CHAN_CFG));
  assign capture_error = !capture_known || (capture_write && (!capture_writable || !capture_strobe_full));

  // CHAN_CFG clamping
  always_comb begin
    capture_config.enable = capture_wdata[0];
    if (capture_wdata[7:4] < 4'd2) begin
      capture_config.step = 4'd2;
    end else if (capture_wdata[7:4] > 4'd10) begin
      capture_config.step = 4'd10;
    end else begin
      capture_config.step = capture_wdata[7:4];
    end
    capture_config.seg_a = capture_wdata[11:8] > 4'd13 ? 4'd13 : capture_wdata[11:8];
    capture_config.seg_b = capture_wdata[15:12] > 4'd13 ? 4'd13 : capture_wdata[15:12];
    capture_config.mod_a = capture_wdata[17:16];
    capture_config.mod_b = capture_wdata[19:18];
    capture_config.mod_c = capture_wdata[21:20];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      decode_write <= capture_write;
      decode_error <= capture_error;
      decode_select <= capture_select;
      decode_channel <= capture_addr[5:2];
      decode_wdata <= capture_wdata;
      decode_config <= capture_config;
    end
  end

  // execute
  assign write_enable = decode_valid && decode_write && !decode_error;
  assign write_select = write_enable ? decode_select : '0;
  assign host_start = write_select[SEL_WCMD] && decode_wdata[1:0] != 2'd0;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_enabled[channel] = channel_config[channel].enable;
      chan_cfg[32*channel +: 32] = config_word_of(channel_config[channel]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        channel_config[channel] <= CONFIG_RESET;
      end
      init_weight_value <= '0;
      waddr_value <= '0;
    end else begin
      if (write_select[SEL_CHAN_CFG]) begin
        channel_config[decode_channel] <= decode_config;
      end
      if (write_select[SEL_INIT_WEIGHT]) begin
        init_weight_value <= decode_wdata;
      end
      if (write_select[SEL_WADDR]) begin
        waddr_value <= {decode_wdata[15:12], 1'b0, decode_wdata[10:0]};
      end
    end
  end

  // WDATA takes the weight of a successful host read
  always_ff @(posedge clk) begin
    if (rst) begin
      wdata_value <= '0;
    end else if (write_select[SEL_WDATA]) begin
      wdata_value <= decode_wdata;
    end else if (host_waiting && host_done && !host_error && host_op == OP_READ) begin
      wdata_value <= host_rdata;
    end
  end

  // The flush pulse leaves one cycle after the execute stage, so it reaches
  // the input stage at least four cycles after the AXI transfer of the write.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_request <= 1'b0;
      flush <= 1'b0;
    end else begin
      flush_request <= write_select[SEL_CTRL] && decode_wdata[0];
      flush <= flush_request;
    end
  end

  // Status counters, kept as bytes. A byte steps when every byte below it
  // is at all ones, which a registered flag per byte tells, so no carry runs
  // through a whole counter in one cycle.
  always_ff @(posedge clk) begin
    logic carry;
    if (rst) begin
      dropped_count <= '0;
      dropped_full <= '0;
    end else begin
      carry = count_dropped && !(&dropped_full);
      for (int index = 0; index < 2; index++) begin
        if (carry) begin
          dropped_count[8*index +: 8] <= dropped_count[8*index +: 8] + 8'd1;
          dropped_full[index] <= dropped_count[8*index +: 8] == 8'hFE;
        end
        carry = carry && dropped_full[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    logic carry;
    if (rst) begin
      discarded_count <= '0;
      discarded_full <= '0;
    end else begin
      carry = count_discarded && !(&discarded_full);
      for (int index = 0; index < 2; index++) begin
        if (carry) begin
          discarded_count[8*index +: 8] <= discarded_count[8*index +: 8] + 8'd1;
          discarded_full[index] <= discarded_count[8*index +: 8] == 8'hFE;
        end
        carry = carry && discarded_full[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    logic carry;
    if (rst) begin
      delivered_count <= '0;
      delivered_full <= '0;
    end else begin
      carry = count_delivered;
      for (int index = 0; index < 4; index++) begin
        if (carry) begin
          delivered_count[8*index +: 8] <= delivered_count[8*index +: 8] + 8'd1;
          delivered_full[index] <= delivered_count[8*index +: 8] == 8'hFE;
        end
        carry = carry && delivered_full[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    idle_status <= ~channel_enabled & ~chan_busy;
  end

  // host command
  always_ff @(posedge clk) begin
    if (rst) begin
      host_valid <= 1'b0;
      host_waiting <= 1'b0;
      host_op <= 2'd0;
    end else begin
      host_valid <= host_start;
      if (host_start) begin
        host_waiting <= 1'b1;
        host_op <= decode_wdata[1:0];
      end else if (host_done) begin
        host_waiting <= 1'b0;
      end
    end
  end

  assign host_chan = waddr_value[15:12];
  assign host_group = waddr_value[10:5];
  assign host_branch = waddr_value[4:0];
  assign host_wdata = wdata_value;
  assign init_weight = init_weight_value;

  // read data
  assign config_word = config_word_of(channel_config[decode_channel]);

  always_comb begin
    read_data = '0;
    if (decode_select[SEL_ID]) begin
      read_data = read_data | ID_VALUE;
    end
    if (decode_select[SEL_IDLE]) begin
      read_data = read_data | {16'd0, idle_status};
    end
    if (decode_select[SEL_DROPPED]) begin
      read_data = read_data | {16'd0, dropped_count};
    end
    if (decode_select[SEL_DISCARDED]) begin
      read_data = read_data | {16'd0, discarded_count};
    end
    if (decode_select[SEL_DELIVERED]) begin
      read_data = read_data | delivered_count;
    end
    if (decode_select[SEL_INIT_WEIGHT]) begin
      read_data = read_data | init_weight_value;
    end
    if (decode_select[SEL_WADDR]) begin
      read_data = read_data | {16'd0, waddr_value};
    end
    if (decode_select[SEL_WDATA]) begin
      read_data = read_data | wdata_value;
    end
    if (decode_select[SEL_CHAN_CFG]) begin
      read_data = read_data | config_word;
    end
  end

  // Response and acknowledge. In reset the acknowledge follows the request
  // toggle every cycle with SLVERR, so a command caught by the reset is
  // answered and no edge is left behind at the release.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_toggle <= req_toggle;
      resp_error <= 1'b1;
      resp_rdata <= '0;
    end else if (decode_valid && !host_start) begin
      ack_toggle <= seen_toggle;
      resp_error <= decode_error;
      resp_rdata <= decode_write || decode_error ? 32'd0 : read_data;
    end else if (host_waiting && host_done) begin
      ack_toggle <= seen_toggle;
      resp_error <= host_error;
      resp_rdata <= '0;
    end
  end

endmodule
