// Unit testbench of the AXI front end and the register file across the clock pair
`timescale 1ns / 1ps

module regs_tb;

  localparam int CHANNELS = 16;
  localparam int GROUPS = 48;
  localparam int BRANCHES = 32;
  localparam real HALF = 0.366211;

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
  localparam logic [11:0] ADDR_CHAN_CFG = 12'h100;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks: axi_clk is clk divided by two with rising edges aligned
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      clk = 1'b1;
      axi_clk = 1'b1;
      #HALF;
      clk = 1'b0;
      #HALF;
      clk = 1'b1;
      axi_clk = 1'b0;
      #HALF;
      clk = 1'b0;
      #HALF;
    end
  end

  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic rst;
  logic rst_soon;
  logic axi_rst;
  logic axi_rst_soon;

  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  logic req_toggle;
  logic req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0] req_wstrb;
  logic ack_toggle;
  logic resp_error;
  logic [31:0] resp_rdata;

  logic [16*32-1:0] chan_cfg;
  logic flush;
  logic count_dropped = 1'b0;
  logic count_discarded = 1'b0;
  logic count_delivered = 1'b0;
  logic host_valid;
  logic [1:0] host_op;
  logic [3:0] host_chan;
  logic [5:0] host_group;
  logic [4:0] host_branch;
  logic [31:0] host_wdata;
  logic [31:0] init_weight;
  logic host_done = 1'b0;
  logic host_error = 1'b0;
  logic [31:0] host_rdata = '0;
  logic [15:0] chan_busy = '0;

  dcmb_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_sync    (rst),
    .rst_soon    (rst_soon)
  );

  dcmb_reset_sync u_axi_reset (
    .clk         (axi_clk),
    .rst_n_async (axi_rst_n),
    .rst_sync    (axi_rst),
    .rst_soon    (axi_rst_soon)
  );

  dcmb_axi u_axi (
    .axi_clk       (axi_clk),
    .axi_rst       (axi_rst),
    .core_rst      (rst),
    .core_rst_soon (rst_soon),
    .*
  );

  dcmb_regs u_regs (.*);

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // ---------------------------------------------------------------
  // Reference of the registers and of the weights, from the interface
  // document's register table
  // ---------------------------------------------------------------

  logic [31:0] model_config [CHANNELS];
  logic [31:0] model_init;
  logic [31:0] model_waddr;
  logic [31:0] model_wdata;
  int model_dropped;
  int model_discarded;
  logic [31:0] model_delivered;
  int model_flushes;
  logic [31:0] model_weight [CHANNELS][GROUPS][BRANCHES];
  logic [31:0] store_weight [CHANNELS][GROUPS][BRANCHES];

  function automatic void model_reset();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      model_config[channel] = 32'h0000_0020;
    end
    model_init = '0;
    model_waddr = '0;
    model_wdata = '0;
    model_dropped = 0;
    model_discarded = 0;
    model_delivered = '0;
  endfunction

  function automatic logic [31:0] clamp_config(input logic [31:0] data);
    logic [3:0] step = data[7:4] < 2 ? 4'd2 : data[7:4] > 10 ? 4'd10 : data[7:4];
    logic [3:0] seg_a = data[11:8] > 13 ? 4'd13 : data[11:8];
    logic [3:0] seg_b = data[15:12] > 13 ? 4'd13 : data[15:12];
    return {10'd0, data[21:16], seg_b, seg_a, step, 3'd0, data[0]};
  endfunction

  function automatic logic [15:0] model_idle();
    logic [15:0] idle;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      idle[channel] = !model_config[channel][0] && !chan_busy[channel];
    end
    return idle;
  endfunction

  // Outcome of a weight command as the specification states it
  function automatic logic [1:0] model_command(input logic [1:0] op);
    int channel = int'(model_waddr[15:12]);
    int group = int'(model_waddr[10:5]);
    int branch = int'(model_waddr[4:0]);
    if (op == 2'd0) begin
      return OKAY;
    end
    if (group >= GROUPS || model_config[channel][0] || chan_busy[channel]) begin
      return SLVERR;
    end
    case (op)
      2'd1: model_wdata = model_weight[channel][group][branch];
      2'd2: model_weight[channel][group][branch] = model_wdata;
      default: begin
        for (int index = 0; index < GROUPS * BRANCHES; index++) begin
          model_weight[channel][index / BRANCHES][index % BRANCHES] = model_init;
        end
      end
    endcase
    return OKAY;
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                      output logic [1:0] response);
    response = SLVERR;
    if (strobe != 4'hF) begin
      return;
    end
    response = OKAY;
    if (address == ADDR_CTRL) begin
      if (data[0]) begin
        model_flushes++;
      end
    end else if (address == ADDR_INIT_WEIGHT) begin
      model_init = data;
    end else if (address == ADDR_WADDR) begin
      model_waddr = data & 32'h0000_F7FF;
    end else if (address == ADDR_WDATA) begin
      model_wdata = data;
    end else if (address == ADDR_WCMD) begin
      response = model_command(data[1:0]);
    end else if (address >= ADDR_CHAN_CFG && address < ADDR_CHAN_CFG + 12'h040 && address[1:0] == 2'b00) begin
      model_config[(address - ADDR_CHAN_CFG) / 4] = clamp_config(data);
    end else begin
      response = SLVERR;
    end
  endfunction

  function automatic void model_read(input logic [11:0] address, output logic [1:0] response, output logic [31:0] data);
    response = OKAY;
    data = '0;
    case (address)
      ADDR_ID: data = 32'h4443_4D42;
      ADDR_CTRL, ADDR_WCMD: data = '0;
      ADDR_IDLE: data = {16'd0, model_idle()};
      ADDR_DROPPED: data = 32'(model_dropped);
      ADDR_DISCARDED: data = 32'(model_discarded);
      ADDR_DELIVERED: data = model_delivered;
      ADDR_INIT_WEIGHT: data = model_init;
      ADDR_WADDR: data = model_waddr;
      ADDR_WDATA: data = model_wdata;
      default: begin
        if (address >= ADDR_CHAN_CFG && address < ADDR_CHAN_CFG + 12'h040 && address[1:0] == 2'b00) begin
          data = model_config[(address - ADDR_CHAN_CFG) / 4];
        end else begin
          response = SLVERR;
        end
      end
    endcase
  endfunction

  // ---------------------------------------------------------------
  // Weight store stand-in: answers a host command after a set delay
  // ---------------------------------------------------------------

  int host_delay = 3;
  int host_commands = 0;
  int host_abandoned = 0;

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int group = 0; group < GROUPS; group++) begin
        for (int branch = 0; branch < BRANCHES; branch++) begin
          store_weight[channel][group][branch] = {8'(channel), 8'(group), 8'(branch), 8'h5A};
          model_weight[channel][group][branch] = {8'(channel), 8'(group), 8'(branch), 8'h5A};
        end
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      host_done = 1'b0;
      if (host_valid) begin
        automatic logic [1:0] op = host_op;
        automatic int channel = int'(host_chan);
        automatic int group = int'(host_group);
        automatic int branch = int'(host_branch);
        automatic bit refused;
        automatic int wait_cycles = host_delay;
        host_commands++;
        check(op != 2'd0, "host command with op 0");
        while (wait_cycles > 0 && !rst) begin
          @(negedge clk);
          wait_cycles--;
        end
        if (rst) begin
          host_abandoned++;
        end else begin
          refused = group >= GROUPS || chan_cfg[32 * channel] || chan_busy[channel];
          host_rdata = 32'hBAD0_BAD0;
          if (!refused) begin
            case (op)
              2'd1: host_rdata = store_weight[channel][group][branch];
              2'd2: store_weight[channel][group][branch] = host_wdata;
              default: begin
                for (int index = 0; index < GROUPS * BRANCHES; index++) begin
                  store_weight[channel][index / BRANCHES][index % BRANCHES] = init_weight;
                end
              end
            endcase
          end
          host_error = refused;
          host_done = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Counter pulses and flush pulses
  // ---------------------------------------------------------------

  int pulses_dropped = 0;
  int pulses_discarded = 0;
  int pulses_delivered = 0;
  int pulse_percent = 0;

  // A pulse counts when the register file is out of reset at the next edge.
  initial begin
    forever begin
      @(negedge clk);
      count_dropped = pulses_dropped > 0 && $urandom_range(99) < pulse_percent;
      count_discarded = pulses_discarded > 0 && $urandom_range(99) < pulse_percent;
      count_delivered = pulses_delivered > 0 && $urandom_range(99) < pulse_percent;
      pulses_dropped -= int'(count_dropped);
      pulses_discarded -= int'(count_discarded);
      pulses_delivered -= int'(count_delivered);
      if (!rst) begin
        model_dropped = count_dropped && model_dropped < 65535 ? model_dropped + 1 : model_dropped;
        model_discarded = count_discarded && model_discarded < 65535 ? model_discarded + 1 : model_discarded;
        model_delivered = model_delivered + 32'(count_delivered);
      end
    end
  end

  int flush_count = 0;
  realtime flush_time = 0;
  bit flush_before;

  always @(posedge clk) begin
    if (flush) begin
      check(!flush_before, "flush longer than one cycle");
      flush_count++;
      flush_time = $realtime;
    end
    flush_before <= flush;
  end

  // ---------------------------------------------------------------
  // AXI master: requests are queued and carried out one at a time
  // ---------------------------------------------------------------

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          address_delay;
    int          data_delay;
    int          response_delay;
    bit          with_read;
    logic [11:0] read_address;
    int          read_delay;
    bit          posted;
  } axi_request_t;

  axi_request_t axi_queue [$];
  int axi_issued = 0;
  int axi_finished = 0;
  int accepted = 0;
  int answered = 0;
  realtime write_accept_time = 0;
  int core_reset_fall_cycle = -100;
  bit master_busy = 1'b0;
  int accept_cycle = 0;
  bit accept_in_reset;
  bit in_flight_write;
  logic [11:0] in_flight_address;
  logic [31:0] in_flight_data;
  logic [3:0] in_flight_strobe;
  bit master_abandon;

  function automatic void axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    axi_request_t request;
    request.write = 1'b1;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.address_delay = 0;
    request.data_delay = 0;
    request.response_delay = 0;
    request.with_read = 1'b0;
    request.read_address = '0;
    request.read_delay = 0;
    request.posted = 1'b0;
    axi_queue.push_back(request);
    axi_issued++;
  endfunction

  function automatic void axi_read(input logic [11:0] address);
    axi_request_t request;
    request.write = 1'b0;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request.address_delay = 0;
    request.data_delay = 0;
    request.response_delay = 0;
    request.with_read = 1'b0;
    request.read_address = '0;
    request.read_delay = 0;
    request.posted = 1'b0;
    axi_queue.push_back(request);
    axi_issued++;
  endfunction

  // response of a finished command against the reference
  function automatic void finish_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                       input logic [1:0] response, input bit caught);
    logic [1:0] expected;
    if (caught) begin
      check(response == OKAY || response == SLVERR,
            $sformatf("write %03x caught by a core reset answered %0d", address, response));
    end else begin
      model_write(address, data, strobe, expected);
      check(response == expected, $sformatf("write %03x = %08x strobe %x: response %0d, expected %0d",
                                             address, data, strobe, response, expected));
    end
  endfunction

  function automatic void finish_read(input logic [11:0] address, input logic [1:0] response, input logic [31:0] data,
                                      input bit caught);
    logic [1:0] expected;
    logic [31:0] expected_data;
    if (caught) begin
      check(response == OKAY || (response == SLVERR && data == 0),
            $sformatf("read %03x caught by a core reset answered %0d, %08x", address, response, data));
    end else begin
      model_read(address, expected, expected_data);
      check(response == expected && data == expected_data,
            $sformatf("read %03x: %0d, %08x, expected %0d, %08x", address, response, data, expected, expected_data));
    end
  endfunction

  initial begin
    forever begin
      @(negedge axi_clk);
      if (axi_queue.size() > 0 && axi_rst_n) begin
        automatic axi_request_t request = axi_queue.pop_front();
        automatic int step = 0;
        automatic bit address_done = 1'b0;
        automatic bit data_done = 1'b0;
        automatic bit address_taken = 1'b0;
        automatic bit data_taken = 1'b0;
        automatic bit read_done = 1'b0;
        automatic bit read_taken = 1'b0;
        automatic bit response_done = 1'b0;
        automatic bit read_response_done = !request.with_read;
        automatic bit response_taken = 1'b0;
        automatic bit read_response_taken = 1'b0;
        automatic logic [1:0] response = '0;
        automatic logic [31:0] read_data = '0;
        automatic logic [1:0] read_response = '0;
        automatic logic [31:0] second_data = '0;
        master_busy = 1'b1;
        master_abandon = 1'b0;
        if (!request.write) begin
          request.with_read = 1'b1;
          request.read_address = request.address;
          request.read_delay = request.address_delay;
          address_done = 1'b1;
          data_done = 1'b1;
          response_done = 1'b1;
          read_response_done = 1'b0;
        end
        while (!(address_done && data_done && response_done && read_response_done) && !master_abandon) begin
          // handshakes at the rising edge just passed
          if (address_taken) begin
            s_axi_awvalid = 1'b0;
            address_done = 1'b1;
            address_taken = 1'b0;
          end
          if (data_taken) begin
            s_axi_wvalid = 1'b0;
            data_done = 1'b1;
            data_taken = 1'b0;
          end
          if (read_taken) begin
            s_axi_arvalid = 1'b0;
            read_done = 1'b1;
            read_taken = 1'b0;
          end
          if (response_taken) begin
            s_axi_bready = 1'b0;
            response_done = 1'b1;
            response_taken = 1'b0;
          end
          if (read_response_taken) begin
            s_axi_rready = 1'b0;
            read_response_done = 1'b1;
            read_response_taken = 1'b0;
          end
          // offers
          if (!address_done && step >= request.address_delay) begin
            s_axi_awvalid = 1'b1;
            s_axi_awaddr = request.address;
          end
          if (!data_done && step >= request.data_delay) begin
            s_axi_wvalid = 1'b1;
            s_axi_wdata = request.data;
            s_axi_wstrb = request.strobe;
          end
          if (request.with_read && !read_done && step >= request.read_delay) begin
            s_axi_arvalid = 1'b1;
            s_axi_araddr = request.read_address;
          end
          s_axi_bready = !response_done && step >= request.response_delay;
          s_axi_rready = !read_response_done && (response_done || step >= request.response_delay);
          // handshakes at the next rising edge
          check(s_axi_awready == s_axi_wready, "AWREADY and WREADY differ");
          if (s_axi_awvalid && s_axi_awready) begin
            check(s_axi_wvalid, "AW taken without W");
            address_taken = 1'b1;
          end
          if (s_axi_wvalid && s_axi_wready) begin
            check(s_axi_awvalid, "W taken without AW");
            data_taken = 1'b1;
          end
          if (address_taken || data_taken) begin
            check(answered == accepted, "write taken while a command is outstanding");
            accepted++;
            write_accept_time = $realtime + 2 * HALF;
            accept_cycle = cycle;
            accept_in_reset = !rst_n;
            in_flight_write = 1'b1;
            in_flight_address = request.address;
            in_flight_data = request.data;
            in_flight_strobe = request.strobe;
          end
          if (s_axi_arvalid && s_axi_arready) begin
            check(answered == accepted, "read taken while a command is outstanding");
            accepted++;
            read_taken = 1'b1;
            accept_cycle = cycle;
            accept_in_reset = !rst_n;
            in_flight_write = 1'b0;
            in_flight_address = request.read_address;
          end
          if (s_axi_bvalid && s_axi_bready) begin
            response = s_axi_bresp;
            response_taken = 1'b1;
            answered++;
            finish_write(request.address, request.data, request.strobe, response,
                         core_reset_fall_cycle >= accept_cycle - 8 || accept_in_reset);
          end
          if (s_axi_rvalid && s_axi_rready) begin
            read_response = s_axi_rresp;
            second_data = s_axi_rdata;
            read_response_taken = 1'b1;
            answered++;
            finish_read(request.with_read ? request.read_address : request.address, read_response, second_data,
                        core_reset_fall_cycle >= accept_cycle - 8 || accept_in_reset);
          end
          @(negedge axi_clk);
          step++;
          if (master_abandon || !axi_rst_n) begin
            break;
          end
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        axi_finished++;
        master_busy = 1'b0;
      end
    end
  end

  // no response without a command, and no command while the core is in reset
  bit core_reset_before;

  always @(posedge axi_clk) begin
    if (axi_rst_n) begin
      check(!(s_axi_bvalid && !s_axi_bready && answered >= accepted), "write response without a command");
      check(!(s_axi_rvalid && !s_axi_rready && answered >= accepted), "read response without a command");
    end
  end

  always @(negedge axi_clk) begin
    if (rst && core_reset_before) begin
      check(!s_axi_awready && !s_axi_wready && !s_axi_arready, "ready while the core is in reset");
    end
    core_reset_before <= rst;
  end

  // commands executed by the register file against commands accepted
  int executed = 0;

  always @(posedge clk) begin
    if (u_regs.capture_valid) begin
      executed++;
    end
  end

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  // A core reset answers a command in flight with SLVERR, or normally when it
  // had finished. The reference is reset when the reset is applied.
  task automatic core_reset_pin(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_fall_cycle = cycle;
    repeat (4) @(negedge clk);
    model_reset();
    repeat (length - 4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // An AXI reset drops the master's request. A command already in the core
  // still runs to its end, so the reference takes it now.
  task automatic axi_reset_pin(input int length);
    @(negedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b0;
    master_abandon = 1'b1;
    @(negedge axi_clk);
    @(negedge clk);
    if (accepted > answered && core_reset_fall_cycle < accept_cycle - 8 && !accept_in_reset) begin
      logic [1:0] response;
      logic [31:0] data;
      if (in_flight_write) begin
        model_write(in_flight_address, in_flight_data, in_flight_strobe, response);
      end else begin
        model_read(in_flight_address, response, data);
      end
    end
    answered = accepted;
    repeat (length - 1) @(negedge axi_clk);
    axi_rst_n = 1'b1;
  endtask

  task automatic wait_axi();
    while (axi_queue.size() > 0 || axi_finished != axi_issued) begin
      @(negedge axi_clk);
    end
  endtask

  // ---------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------

  axi_request_t special;
  int reset_kind;
  bit trace = 1'b0;
  int mark;
  int flush_mark;
  int commands_mark;

  function automatic void read_all();
    axi_read(ADDR_ID);
    axi_read(ADDR_CTRL);
    axi_read(ADDR_IDLE);
    axi_read(ADDR_DROPPED);
    axi_read(ADDR_DISCARDED);
    axi_read(ADDR_DELIVERED);
    axi_read(ADDR_INIT_WEIGHT);
    axi_read(ADDR_WADDR);
    axi_read(ADDR_WDATA);
    axi_read(ADDR_WCMD);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      axi_read(ADDR_CHAN_CFG + 12'(4 * channel));
    end
  endfunction

  function automatic void random_access();
    int choice = $urandom_range(99);
    logic [11:0] address;
    if (choice < 10) begin
      axi_write(ADDR_WADDR, $urandom & 32'h0000_FFFF);
    end else if (choice < 15) begin
      axi_write(ADDR_WADDR, {16'd0, 4'($urandom_range(3)), 1'b0, 6'($urandom_range(50)), 5'($urandom)});
    end else if (choice < 22) begin
      axi_write(ADDR_WCMD, 32'($urandom_range(3)));
    end else if (choice < 27) begin
      axi_write(ADDR_WDATA, $urandom);
    end else if (choice < 30) begin
      axi_write(ADDR_INIT_WEIGHT, $urandom);
    end else if (choice < 40) begin
      axi_write(ADDR_CHAN_CFG + 12'(4 * $urandom_range(3)), $urandom & 32'hFFFF_FFFE);
    end else if (choice < 43) begin
      axi_write(ADDR_CHAN_CFG + 12'(4 * $urandom_range(15)), $urandom);
    end else if (choice < 46) begin
      axi_write(ADDR_CTRL, 32'($urandom_range(1)));
    end else if (choice < 50) begin
      address = 12'($urandom);
      axi_write(address, $urandom, 4'($urandom));
    end else if (choice < 55) begin
      axi_read(12'($urandom));
    end else if (choice < 70) begin
      axi_read(ADDR_WDATA);
    end else begin
      axi_read(12'(4 * $urandom_range(15)));
    end
  endfunction

  initial begin
    model_reset();
    model_flushes = 0;
    trace = $test$plusargs("trace");

    // Power-up: both resets, and a write offered in the first cycle after
    // the release
    repeat (12) @(negedge axi_clk);
    axi_write(ADDR_INIT_WEIGHT, 32'h1234_5678);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_axi();
    check(accepted == 1 && answered == 1, "first write after power-up not served");

    // reset values, unmapped addresses, read-only registers, strobes
    read_all();
    axi_write(ADDR_INIT_WEIGHT, 32'h0000_0000);
    wait_axi();
    read_all();
    for (int index = 0; index < 12; index++) begin
      logic [11:0] address;
      case (index)
        0: address = 12'h018;
        1: address = 12'h01C;
        2: address = 12'h030;
        3: address = 12'h0FC;
        4: address = 12'h140;
        5: address = 12'h200;
        6: address = 12'hFFC;
        7: address = 12'h001;
        8: address = 12'h102;
        9: address = 12'h105;
        10: address = 12'h800;
        default: address = 12'h13F;
      endcase
      axi_read(address);
      axi_write(address, 32'hFFFF_FFFF);
    end
    axi_write(ADDR_ID, 32'h0);
    axi_write(ADDR_IDLE, 32'h0);
    axi_write(ADDR_DROPPED, 32'h5);
    axi_write(ADDR_DISCARDED, 32'h5);
    axi_write(ADDR_DELIVERED, 32'h5);
    axi_write(ADDR_INIT_WEIGHT, 32'hAAAA_AAAA, 4'h7);
    axi_write(ADDR_INIT_WEIGHT, 32'hAAAA_AAAA, 4'h0);
    axi_write(ADDR_WDATA, 32'hAAAA_AAAA, 4'h8);
    axi_write(ADDR_CHAN_CFG + 12'h004, 32'h0000_0001, 4'hE);
    axi_write(ADDR_CTRL, 32'h0000_0001, 4'h1);
    axi_write(ADDR_WCMD, 32'h0000_0003, 4'h3);
    wait_axi();
    read_all();
    wait_axi();
    check(flush_count == 0, "flush from a refused write");
    check(host_commands == 0, "host command from a refused write");

    // read-write registers and clamping
    for (int index = 0; index < 60; index++) begin
      axi_write(ADDR_CHAN_CFG + 12'(4 * $urandom_range(15)), $urandom & 32'hFFFF_FFFE);
      axi_write(ADDR_INIT_WEIGHT, $urandom);
      axi_write(ADDR_WADDR, $urandom);
      axi_write(ADDR_WDATA, $urandom);
    end
    for (int step = 0; step < 16; step++) begin
      axi_write(ADDR_CHAN_CFG + 12'(4 * step), {10'h3FF, 6'($urandom), 4'(step), 4'(15 - step), 4'(step), 4'hF});
    end
    read_all();
    wait_axi();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      axi_write(ADDR_CHAN_CFG + 12'(4 * channel), 32'h0000_0020);
    end
    wait_axi();

    // flush: one pulse per write of bit 0, at least four core cycles after
    // the transfer of the write
    flush_mark = flush_count;
    axi_write(ADDR_CTRL, 32'h0000_0001);
    wait_axi();
    check(flush_count == flush_mark + 1, "no flush pulse");
    check(flush_time - write_accept_time >= 4 * 2 * HALF,
          $sformatf("flush %0.3f ns after the write", flush_time - write_accept_time));
    axi_write(ADDR_CTRL, 32'hFFFF_FFFE);
    axi_write(ADDR_CTRL, 32'h0000_0003);
    wait_axi();
    repeat (10) @(negedge clk);
    check(flush_count == flush_mark + 2, "flush count");

    // counters, DROPPED and DISCARDED saturating
    pulse_percent = 60;
    pulses_dropped = 65540;
    pulses_discarded = 65540;
    pulses_delivered = 70000;
    while (pulses_dropped + pulses_discarded + pulses_delivered > 0) begin
      @(negedge clk);
    end
    pulse_percent = 0;
    repeat (3) @(negedge clk);
    axi_read(ADDR_DROPPED);
    axi_read(ADDR_DISCARDED);
    axi_read(ADDR_DELIVERED);
    wait_axi();
    check(model_dropped == 65535 && model_discarded == 65535 && model_delivered > 65536,
          "counters did not reach saturation or the upper half in the bench");

    // IDLE from enables and busy channels
    axi_write(ADDR_CHAN_CFG + 12'h008, 32'h0000_0021);
    axi_write(ADDR_CHAN_CFG + 12'h03C, 32'h0000_0021);
    wait_axi();
    chan_busy = 16'h0110;
    repeat (3) @(negedge clk);
    axi_read(ADDR_IDLE);
    wait_axi();
    chan_busy = 16'h0000;

    // weight commands: op 0, read, write, initialize, and the refusals
    commands_mark = host_commands;
    axi_write(ADDR_WCMD, 32'h0000_0000);
    axi_write(ADDR_WCMD, 32'hFFFF_FFFC);
    wait_axi();
    check(host_commands == commands_mark, "WCMD 0 reached the store");
    axi_write(ADDR_WADDR, {16'd0, 4'd3, 1'b0, 6'd17, 5'd9});
    axi_write(ADDR_WCMD, 32'd1);
    axi_read(ADDR_WDATA);
    axi_write(ADDR_WDATA, 32'hCAFE_0001);
    axi_write(ADDR_WCMD, 32'd2);
    axi_write(ADDR_WDATA, 32'h0);
    axi_write(ADDR_WCMD, 32'd1);
    axi_read(ADDR_WDATA);
    axi_write(ADDR_INIT_WEIGHT, 32'h4000_C000);
    axi_write(ADDR_WADDR, {16'd0, 4'd4, 1'b0, 6'd47, 5'd31});
    axi_write(ADDR_WCMD, 32'd3);
    axi_write(ADDR_WCMD, 32'd1);
    axi_read(ADDR_WDATA);
    axi_write(ADDR_WADDR, {16'd0, 4'd4, 1'b0, 6'd48, 5'd0});
    axi_write(ADDR_WCMD, 32'd1);
    axi_write(ADDR_WCMD, 32'd3);
    axi_read(ADDR_WDATA);
    axi_write(ADDR_WADDR, {16'd0, 4'd2, 1'b0, 6'd3, 5'd3});
    axi_write(ADDR_WCMD, 32'd1);
    axi_read(ADDR_WDATA);
    wait_axi();
    chan_busy = 16'h0008;
    axi_write(ADDR_WADDR, {16'd0, 4'd3, 1'b0, 6'd17, 5'd9});
    axi_write(ADDR_WCMD, 32'd1);
    axi_write(ADDR_WCMD, 32'd2);
    axi_write(ADDR_WCMD, 32'd3);
    axi_read(ADDR_WDATA);
    wait_axi();
    chan_busy = 16'h0000;
    host_delay = 60;
    axi_write(ADDR_WCMD, 32'd1);
    axi_read(ADDR_WDATA);
    wait_axi();
    host_delay = 3;

    // Requests that meet: AW, W and AR in one cycle, the write goes first
    special.write = 1'b1;
    special.address = ADDR_CHAN_CFG + 12'h014;
    special.data = 32'h0015_5A71;
    special.strobe = 4'hF;
    special.address_delay = 0;
    special.data_delay = 0;
    special.response_delay = 0;
    special.with_read = 1'b1;
    special.read_address = ADDR_CHAN_CFG + 12'h014;
    special.read_delay = 0;
    special.posted = 1'b0;
    axi_queue.push_back(special);
    axi_issued++;
    wait_axi();

    // AW without W, then W without AW
    special.with_read = 1'b0;
    special.data = 32'h0000_0030;
    special.data_delay = 6;
    axi_queue.push_back(special);
    axi_issued++;
    special.data = 32'h0000_0040;
    special.data_delay = 0;
    special.address_delay = 5;
    axi_queue.push_back(special);
    axi_issued++;
    wait_axi();

    // a read offered while the write response waits for BREADY
    special.address = ADDR_WDATA;
    special.data = 32'h7777_0000;
    special.address_delay = 0;
    special.response_delay = 12;
    special.with_read = 1'b1;
    special.read_address = ADDR_WDATA;
    special.read_delay = 3;
    axi_queue.push_back(special);
    axi_issued++;
    wait_axi();
    special.response_delay = 0;
    read_all();
    wait_axi();

    // AXI reset while a weight command runs in the core: no response, no
    // second command, and a read offered at once is held until it is done
    host_delay = 80;
    commands_mark = host_commands;
    axi_write(ADDR_WADDR, {16'd0, 4'd6, 1'b0, 6'd6, 5'd6});
    axi_write(ADDR_WCMD, 32'd1);
    while (host_commands == commands_mark) begin
      @(negedge clk);
    end
    axi_reset_pin(8);
    host_delay = 3;
    axi_read(ADDR_WDATA);
    axi_read(ADDR_WADDR);
    wait_axi();
    check(host_commands == commands_mark + 1, "weight command issued twice around an AXI reset");

    // the same with a short AXI reset released before the command ends
    host_delay = 200;
    axi_write(ADDR_WDATA, 32'h0BAD_CAFE);
    axi_write(ADDR_WCMD, 32'd2);
    while (host_commands == commands_mark + 1) begin
      @(negedge clk);
    end
    axi_reset_pin(8);
    axi_read(ADDR_WDATA);
    axi_write(ADDR_WCMD, 32'd1);
    axi_read(ADDR_WDATA);
    repeat (20) @(negedge axi_clk);
    check(accepted == answered, "a command was taken while the old one was still in the core");
    host_delay = 3;
    wait_axi();
    check(host_commands == commands_mark + 3, "weight commands around the second AXI reset");

    // core reset while a weight command is outstanding: SLVERR, read data 0
    host_delay = 100;
    axi_write(ADDR_WCMD, 32'd1);
    while (host_commands == commands_mark + 3) begin
      @(negedge clk);
    end
    core_reset_pin(10);
    host_delay = 3;
    wait_axi();
    read_all();
    wait_axi();

    // a core reset that catches a read in flight
    axi_read(ADDR_ID);
    repeat (1) @(negedge axi_clk);
    core_reset_pin(9);
    wait_axi();

    // requests while the core is in reset are held, then served after the
    // release in order
    fork
      core_reset_pin(40);
    join_none
    repeat (6) @(negedge axi_clk);
    mark = accepted;
    axi_write(ADDR_WDATA, 32'h1111_2222);
    axi_read(ADDR_WDATA);
    repeat (10) @(negedge axi_clk);
    check(accepted == mark, "a request was taken during the core reset");
    wait_axi();

    // Both resets, AXI first. The last command before them was a flush and
    // a weight command, and neither may run again.
    axi_write(ADDR_CTRL, 32'd1);
    axi_write(ADDR_WCMD, 32'd1);
    wait_axi();
    flush_mark = flush_count;
    commands_mark = host_commands;
    mark = executed;
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    repeat (3) @(negedge axi_clk);
    rst_n = 1'b0;
    core_reset_fall_cycle = cycle;
    repeat (8) @(negedge axi_clk);
    model_reset();
    axi_rst_n = 1'b1;
    repeat (3) @(negedge axi_clk);
    rst_n = 1'b1;
    check(u_axi.req_toggle == 1'b0 && u_regs.ack_toggle == 1'b0, "toggles not cleared by both resets");
    axi_read(ADDR_CHAN_CFG);
    wait_axi();
    check(flush_count == flush_mark && host_commands == commands_mark && executed == mark + 1,
          "a command ran again after both resets");
    read_all();
    wait_axi();

    // both resets, core first, with a weight command in flight
    axi_write(ADDR_CTRL, 32'd1);
    wait_axi();
    host_delay = 100;
    axi_write(ADDR_WCMD, 32'd1);
    repeat (12) @(negedge axi_clk);
    flush_mark = flush_count;
    commands_mark = host_commands;
    mark = executed;
    rst_n = 1'b0;
    core_reset_fall_cycle = cycle;
    repeat (3) @(negedge axi_clk);
    axi_rst_n = 1'b0;
    master_abandon = 1'b1;
    answered = accepted;
    repeat (8) @(negedge axi_clk);
    model_reset();
    rst_n = 1'b1;
    repeat (2) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    host_delay = 3;
    axi_read(ADDR_ID);
    wait_axi();
    check(flush_count == flush_mark && host_commands == commands_mark && executed == mark + 1,
          "a command ran again after both resets, core first");

    // AXI reset alone after a flush: the flush does not run again
    axi_write(ADDR_CTRL, 32'd1);
    wait_axi();
    flush_mark = flush_count;
    axi_reset_pin(8);
    axi_write(ADDR_CTRL, 32'd0);
    wait_axi();
    repeat (10) @(negedge clk);
    check(flush_count == flush_mark, "flush ran again after an AXI reset");

    // core reset alone after a flush
    axi_write(ADDR_CTRL, 32'd1);
    wait_axi();
    flush_mark = flush_count;
    core_reset_pin(10);
    axi_read(ADDR_ID);
    wait_axi();
    repeat (10) @(negedge clk);
    check(flush_count == flush_mark, "flush ran again after a core reset");

    // Random traffic with resets of either side in the middle of it
    for (int round = 0; round < 60; round++) begin
      host_delay = $urandom_range(1, 40);
      for (int index = 0; index < 40; index++) begin
        random_access();
      end
      repeat ($urandom_range(20, 300)) @(negedge axi_clk);
      reset_kind = $urandom_range(3);
      if (trace) begin
        $display("cycle %0d: round %0d, reset %0d, %0d accepted, %0d answered, master %0d", cycle, round, reset_kind,
                 accepted, answered, master_busy);
      end
      case (reset_kind)
        0: core_reset_pin($urandom_range(8, 20));
        1: axi_reset_pin($urandom_range(8, 12));
        2: begin
          fork
            core_reset_pin($urandom_range(8, 30));
            begin
              repeat ($urandom_range(0, 10)) @(negedge axi_clk);
              axi_reset_pin($urandom_range(8, 12));
            end
          join
        end
        default: begin
        end
      endcase
      axi_queue.delete();
      axi_issued = axi_finished + int'(master_busy);
      wait_axi();
      while (u_axi.ack_toggle != u_axi.req_toggle) begin
        @(negedge clk);
      end
      repeat (4) @(negedge clk);
      // The weights follow the store after a reset caught a command.
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int index = 0; index < GROUPS * BRANCHES; index++) begin
          model_weight[channel][index / BRANCHES][index % BRANCHES] = store_weight[channel][index / BRANCHES][index % BRANCHES];
        end
      end
      read_all();
      wait_axi();
    end
    check(executed <= accepted, $sformatf("%0d commands executed for %0d accepted", executed, accepted));
    $display("regs_tb: %0d commands accepted, %0d executed, %0d host commands, %0d caught by a reset",
             accepted, executed, host_commands, host_abandoned);

    $display("regs_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
