// Four-state check of the control outputs through reset, idle time, a short burst of traffic and register accesses
module xprop_tb;

  localparam real HALF_PERIOD_NS = 0.366;
  localparam int RESET_AXI_CYCLES = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 200;
  localparam int WAIT_LIMIT = 4000;
  localparam logic [31:0] ID_VALUE = 32'h44434D42;

  // A reset reaches the units within 4 cycles of the pin and the outputs one
  // edge later, so the outputs are judged from the 8th edge of their own
  // clock after the pins fall.
  localparam int SETTLE_EDGES = 8;

  // both resets low from the start, outputs always taken, scan off
  localparam logic RESET_START = 1'b0;
  localparam logic READY_START = 1'b1;
  localparam logic SCAN_EN_START = 1'b0;
  `include "dcmb_ports.svh"

  // the level under test, dcmb unless the build names another
`ifndef DUT
`define DUT dcmb
`endif
  `DUT dut (.*);

  // axi_clk is clk divided by two, toggled at every rising edge of clk
  initial begin
    forever begin
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
    end
  end

  // monitors
  int core_edges = 0;
  int axi_edges = 0;
  int checked_edges = 0;
  int unknown_count = 0;
  int delivered = 0;

  task automatic stop_run(string reason);
    $display("xprop edges_checked=%0d delivered=%0d unknown=%0d FAIL", checked_edges, delivered, unknown_count);
    $fatal(1, "xprop: %s", reason);
  endtask

  task automatic report_unknown(string signal_name, logic value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $error("xprop: %s is %b at %0t", signal_name, value, $time);
    end
  endtask

  always @(posedge clk) begin
    core_edges++;
    if (core_edges >= SETTLE_EDGES) begin
      checked_edges++;
      if ($isunknown(fft_ready)) report_unknown("fft_ready", fft_ready);
      if ($isunknown(dm_valid)) report_unknown("dm_valid", dm_valid);
    end
    if (dm_valid === 1'b1 && dm_ready) begin
      delivered++;
      if ($isunknown({dm_data, dm_exp, dm_chan, dm_carrier, dm_symbol, dm_class})) begin
        unknown_count++;
        $error("xprop: unknown bits in the carrier delivered at %0t", $time);
      end
    end
  end

  always @(posedge axi_clk) begin
    axi_edges++;
    if (axi_edges >= SETTLE_EDGES) begin
      checked_edges++;
      if ($isunknown(s_axi_awready)) report_unknown("s_axi_awready", s_axi_awready);
      if ($isunknown(s_axi_wready)) report_unknown("s_axi_wready", s_axi_wready);
      if ($isunknown(s_axi_arready)) report_unknown("s_axi_arready", s_axi_arready);
      if ($isunknown(s_axi_bvalid)) report_unknown("s_axi_bvalid", s_axi_bvalid);
      if ($isunknown(s_axi_rvalid)) report_unknown("s_axi_rvalid", s_axi_rvalid);
    end
  end

  // AXI accesses, with inputs moved half a clk period after an axi_clk edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge axi_clk);
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < WAIT_LIMIT);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge axi_clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      stop_run($sformatf("no response to the write of %h", address));
    end
    if (s_axi_bresp !== 2'b00) begin
      $error("xprop: write of %h answered %b", address, s_axi_bresp);
      unknown_count++;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(posedge axi_clk);
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < WAIT_LIMIT);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge axi_clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      stop_run($sformatf("no response to the read of %h", address));
    end
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00 || $isunknown(s_axi_rdata)) begin
      $error("xprop: read of %h answered %b with %h", address, s_axi_rresp, s_axi_rdata);
      unknown_count++;
    end
  endtask

  // One carrier of channel 0 and symbol 0: eight beats with a small ramp
  task automatic send_carrier(input int carrier);
    int waited = 0;
    for (int beat = 0; beat < 8; beat++) begin
      @(negedge clk);
      fft_valid = 1'b1;
      fft_chan = 4'd0;
      fft_symbol = 8'd0;
      fft_carrier = 13'(carrier);
      for (int sample = 0; sample < 4; sample++) begin
        fft_data[32 * sample +: 32] = {16'(256 * (beat + 1)), 16'(-64 * sample)};
      end
      do begin
        @(posedge clk);
        waited++;
      end while (fft_ready !== 1'b1 && waited < WAIT_LIMIT);
      if (waited >= WAIT_LIMIT) begin
        stop_run("fft_ready stayed low");
      end
    end
    @(negedge clk);
    fft_valid = 1'b0;
  endtask

  logic [31:0] read_data;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Both resets from time zero, with every input at a defined value
    repeat (RESET_AXI_CYCLES) @(posedge axi_clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // Initialize and enable channel 0 (weight 1.0, step 2), send two
    // carriers and flush the open run.
    axi_write(12'h020, 32'h4000_0000);
    axi_write(12'h024, 32'h0000_0000);
    axi_write(12'h02C, 32'h0000_0003);
    axi_write(12'h100, 32'h0000_0021);
    send_carrier(0);
    send_carrier(1);
    axi_write(12'h004, 32'h0000_0001);
    for (int waited = 0; waited < WAIT_LIMIT && delivered < 2; waited++) begin
      @(posedge clk);
    end

    axi_read(12'h000, read_data);
    if (read_data !== ID_VALUE) begin
      $error("xprop: ID reads %h", read_data);
      unknown_count++;
    end
    axi_read(12'h014, read_data);
    if (read_data !== 32'd2 || delivered != 2) begin
      $error("xprop: DELIVERED reads %h, %0d carriers seen at the port", read_data, delivered);
      unknown_count++;
    end
    repeat (TAIL_CYCLES) @(posedge clk);

    if (unknown_count != 0) begin
      stop_run($sformatf("%0d faults", unknown_count));
    end
    $display("xprop edges_checked=%0d delivered=%0d unknown=0 PASS", checked_edges, delivered);
    $finish;
  end

endmodule
