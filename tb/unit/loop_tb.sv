// Loop bench: the whole block with one or two lanes against the model's
// outputs, and the weight write distance measured at every lane
module loop_tb #(
  parameter int LANES = 2
);

  localparam int BRANCHES = 32 / LANES;

  localparam logic RESET_START = 1'b0;
  localparam logic READY_START = 1'b0;
  localparam logic SCAN_EN_START = 1'b0;
  `include "dcmb_ports.svh"

  always #0.366211 clk = ~clk;

  always @(posedge clk) begin
    axi_clk <= ~axi_clk;
  end

  dcmb #(.LANES(LANES)) dut (.*);

  // expected outputs
  string expected [$];
  int    received = 0;
  int    errors = 0;
  int    ready_percent = 100;

  always @(posedge clk) begin
    if (dm_valid && dm_ready) begin
      string actual;
      actual = $sformatf("%1x %04x %02x %1d %02x %08x", dm_chan, dm_carrier, dm_symbol, dm_class, dm_exp, dm_data);
      if (received >= expected.size()) begin
        errors++;
        $display("loop_tb: output %0d beyond the expected ones: %s", received, actual);
      end else if (actual != expected[received]) begin
        errors++;
        if (errors < 10) begin
          $display("loop_tb: output %0d is %s, expected %s", received, actual, expected[received]);
        end
      end
      received++;
    end
    #0.1;
    dm_ready <= $urandom_range(99) < ready_percent;
  end

  // weight write distance, counted in advancing cycles of each lane
  int distance_min [LANES];
  int distance_max [LANES];
  int writes [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_measure
    int advancing = 0;
    int stamp [2][BRANCHES];

    initial begin
      distance_min[lane] = 1000;
      distance_max[lane] = 0;
      writes[lane] = 0;
    end

    always @(posedge clk) begin
      if (dut.g_lane[lane].u_lane.loop_enable) begin
        if (dut.g_lane[lane].u_lane.operand_valid) begin
          stamp[dut.g_lane[lane].u_lane.operand_parity][dut.g_lane[lane].u_lane.operand_branch] = advancing;
        end
        if (dut.g_lane[lane].u_lane.write_valid) begin
          int distance;
          distance = advancing - stamp[dut.g_lane[lane].u_lane.write_parity][dut.g_lane[lane].u_lane.write_branch];
          distance_min[lane] = distance < distance_min[lane] ? distance : distance_min[lane];
          distance_max[lane] = distance > distance_max[lane] ? distance : distance_max[lane];
          writes[lane]++;
        end
        advancing++;
      end
    end
  end

  // ports
  task automatic beat(input logic [3:0] chan, input logic [12:0] carrier, input logic [7:0] symbol,
                      input logic [127:0] data);
    fft_valid = 1'b1;
    fft_chan = chan;
    fft_carrier = carrier;
    fft_symbol = symbol;
    fft_data = data;
    do begin
      @(posedge clk);
    end while (!fft_ready);
    #0.1;
    fft_valid = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] response);
    @(posedge axi_clk);
    #0.1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!(s_axi_awready && s_axi_wready));
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!s_axi_bvalid);
    if (s_axi_bresp != response) begin
      errors++;
      $display("loop_tb: write of %h to %h answered %0d, expected %0d", data, address, s_axi_bresp, response);
    end
    #0.1;
    s_axi_bready = 1'b0;
  endtask

  // stimulus
  initial begin
    string stim_path;
    string exp_path;
    string line;
    string name;
    int file;
    int count;
    logic [127:0] data;
    int a;
    int b;
    int c;
    int d;

    if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("exp=%s", exp_path)) begin
      $fatal(1, "loop_tb: give +stim=FILE and +exp=FILE");
    end

    file = $fopen(exp_path, "r");
    while ($fgets(line, file)) begin
      if (line.len() > 1) begin
        expected.push_back(line.substr(0, line.len() - 2));
      end
    end
    $fclose(file);

    repeat (16) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (16) @(posedge clk);

    file = $fopen(stim_path, "r");
    while ($fgets(line, file)) begin
      count = $sscanf(line, "%s", name);
      if (name == "beat") begin
        count = $sscanf(line, "%s %h %h %h %h", name, a, b, c, data);
        beat(4'(a), 13'(b), 8'(c), data);
      end else if (name == "write") begin
        count = $sscanf(line, "%s %h %h %h %d", name, a, b, c, d);
        axi_write(12'(a), 32'(b), 4'(c), 2'(d));
      end else if (name == "gap") begin
        count = $sscanf(line, "%s %d", name, a);
        repeat (a) @(posedge clk);
        #0.1;
      end else if (name == "ready") begin
        count = $sscanf(line, "%s %d", name, a);
        ready_percent = a;
      end else if (name == "sync") begin
        repeat (32) @(posedge clk);
      end else if (name == "drain") begin
        while (received < expected.size()) begin
          @(posedge clk);
        end
        repeat (64) @(posedge clk);
      end else begin
        $fatal(1, "loop_tb: unknown command %s", name);
      end
    end
    $fclose(file);

    for (int lane = 0; lane < LANES; lane++) begin
      $display("loop_tb: lane %0d wrote %0d weights, %0d to %0d advancing cycles after their reads",
               lane, writes[lane], distance_min[lane], distance_max[lane]);
    end
    if (errors != 0 || received != expected.size()) begin
      $fatal(1, "loop_tb: LANES=%0d, %0d of %0d outputs received, %0d errors",
             LANES, received, expected.size(), errors);
    end
    $display("loop_tb: LANES=%0d, %0d outputs match the model", LANES, received);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "loop_tb: timeout with %0d outputs received", received);
  end

endmodule
