// Unit testbench of the weight store with stand-ins for the lanes and the sequencer
`timescale 1ns / 1ps

module wstore_tb #(
  parameter int LANES = 2
);

  localparam int CHANNELS = 16;
  localparam int SERVED = 8 * LANES;
  localparam int GROUPS = 48;
  localparam int BRANCHES = 32;
  localparam int LANE_WEIGHTS = BRANCHES / LANES;
  localparam int COLUMNS = 2 * LANES;
  localparam int MAX_RUNS = 1000;

  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_INIT = 2'd3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_enable = 1'b0;
  logic [15:0] chan_enable = '0;
  logic host_valid = 1'b0;
  logic [1:0] host_op = '0;
  logic [3:0] host_chan = '0;
  logic [5:0] host_group = '0;
  logic [4:0] host_branch = '0;
  logic [31:0] host_wdata = '0;
  logic [31:0] init_weight = '0;
  logic host_done;
  logic host_error;
  logic [31:0] host_rdata;
  logic [15:0] chan_busy;
  logic run_push = 1'b0;
  logic [3:0] run_chan = '0;
  logic [5:0] run_group = '0;
  logic [1:0] bank_loaded;
  logic [1:0] bank_drained = '0;
  logic load_valid;
  logic load_bank;
  logic [2:0] load_index;
  logic [LANES*128-1:0] load_data;
  logic wb_req;
  logic wb_bank;
  logic [2:0] wb_index;
  logic [LANES*128-1:0] wb_data;

  always #0.366211 clk = !clk;

  dcmb_wstore #(.LANES(LANES)) dut (.*);

  // The bench reads and drives at the falling edge, the store samples at the rising one.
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

  // Reference weights
  logic [31:0] reference [CHANNELS][GROUPS][BRANCHES];
  bit known [CHANNELS][GROUPS];

  // Lane stand-in: two banks per lane, written from the link, and read back
  // two cycles after a write-back request
  logic [31:0] lane_bank [LANES][2][LANE_WEIGHTS];
  logic request_delayed;
  logic request_bank;
  logic [2:0] request_index;
  logic [LANES*128-1:0] answer;
  bit bank_in_use [2];

  always @(posedge clk) begin
    check(!(load_valid && bank_in_use[load_bank]), "load into a bank whose run is in use");
    check(!(wb_req && bank_in_use[wb_bank]), "write-back of a bank whose run is in use");
    if (load_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int q = 0; q < 4; q++) begin
          lane_bank[lane][load_bank][4*load_index + q] = load_data[128*lane + 32*q +: 32];
        end
      end
    end
    request_delayed <= wb_req;
    request_bank <= wb_bank;
    request_index <= wb_index;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int q = 0; q < 4; q++) begin
        answer[128*lane + 32*q +: 32] <= request_delayed ? lane_bank[lane][request_bank][4*request_index + q] : 32'hBAD0_BAD0;
      end
    end
  end

  assign wb_data = answer;

  function automatic int branch_of(input int lane, input int weight);
    return lane * LANE_WEIGHTS + weight;
  endfunction

  // Host driver: commands are queued with their expected outcome and carried
  // out one at a time
  typedef struct {
    logic [1:0]  op;
    int          channel;
    int          group;
    int          branch;
    logic [31:0] data;
    bit          expect_error;
    bit          check_error;
  } host_request_t;

  host_request_t host_queue [$];
  int host_finished = 0;
  int host_issued = 0;
  int init_latency_max = 0;

  function automatic void host_request(input logic [1:0] op, input int channel, input int group, input int branch,
                                       input logic [31:0] data, input bit expect_error);
    host_request_t request;
    request.op = op;
    request.channel = channel;
    request.group = group;
    request.branch = branch;
    request.data = data;
    request.expect_error = expect_error;
    request.check_error = 1'b1;
    host_queue.push_back(request);
    host_issued++;
  endfunction

  function automatic void host_result(input host_request_t request, input bit error, input logic [31:0] data);
    string name = $sformatf("host op %0d on %0d/%0d/%0d", request.op, request.channel, request.group, request.branch);
    if (request.check_error) begin
      check(error == request.expect_error, $sformatf("%s: error %0d, expected %0d", name, error, request.expect_error));
    end
    if (error) begin
      return;
    end
    case (request.op)
      OP_READ: begin
        if (known[request.channel][request.group]) begin
          check(data === reference[request.channel][request.group][request.branch],
                $sformatf("%s read %08x, expected %08x", name, data,
                          reference[request.channel][request.group][request.branch]));
        end
      end
      OP_WRITE: begin
        reference[request.channel][request.group][request.branch] = request.data;
      end
      default: begin
        for (int group = 0; group < GROUPS; group++) begin
          known[request.channel][group] = 1'b1;
          for (int branch = 0; branch < BRANCHES; branch++) begin
            reference[request.channel][group][branch] = request.data;
          end
        end
      end
    endcase
  endfunction

  initial begin
    forever begin
      host_request_t request;
      int start;
      @(negedge clk);
      if (host_queue.size() > 0) begin
        request = host_queue.pop_front();
        host_valid = 1'b1;
        host_op = request.op;
        host_chan = 4'(request.channel);
        host_group = 6'(request.group);
        host_branch = 5'(request.branch);
        host_wdata = request.data;
        if (request.op == OP_INIT) begin
          init_weight = request.data;
        end
        start = cycle;
        @(negedge clk);
        host_valid = 1'b0;
        while (!host_done) begin
          @(negedge clk);
        end
        if (request.op == OP_INIT && !host_error && cycle - start > init_latency_max) begin
          init_latency_max = cycle - start;
        end
        host_result(request, host_error, host_rdata);
        host_finished++;
        @(negedge clk);
        check(!host_done, "host_done longer than one cycle");
      end
    end
  end

  // Macro contents against the weight map of the specification
  logic snapshot_request = 1'b0;
  logic [255:0] image [3][COLUMNS][256];

  for (genvar row = 0; row < 3; row++) begin : g_peek_row
    for (genvar column = 0; column < COLUMNS; column++) begin : g_peek_column
      always @(snapshot_request) begin
        for (int address = 0; address < 256; address++) begin
          image[row][column][address] = dut.g_row[row].g_column[column].u_ram.u_macro.mem[address];
        end
      end
    end
  end

  function automatic void compare_image();
    int compared = 0;
    for (int channel = 0; channel < SERVED; channel++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (known[channel][group]) begin
          int cg = 48 * channel + group;
          for (int branch = 0; branch < BRANCHES; branch++) begin
            int column;
            int linear;
            logic [31:0] stored;
            if (LANES == 2) begin
              column = branch / 8;
              linear = cg;
            end else begin
              column = branch / 16;
              linear = 2 * cg + (branch / 8) % 2;
            end
            stored = image[linear / 256][column][linear % 256][32 * (branch % 8) +: 32];
            compared++;
            check(stored === reference[channel][group][branch],
                  $sformatf("macro weight %0d/%0d/%0d holds %08x, expected %08x", channel, group, branch,
                            stored, reference[channel][group][branch]));
          end
        end
      end
    end
    $display("cycle %0d: %0d weights compared in the macros", cycle, compared);
  endfunction

  // Runs: the pusher stands in for the input stage, the runner and the
  // drainer for the loop sequencer
  int run_chan_of [MAX_RUNS];
  int run_group_of [MAX_RUNS];
  int active_length [MAX_RUNS];
  int drain_after [MAX_RUNS];
  int push_gap [MAX_RUNS];
  int push_cycle [MAX_RUNS];
  int end_cycle [MAX_RUNS];
  int drain_cycle [MAX_RUNS];
  int run_count = 0;
  int pushed = 0;
  int started = 0;
  int ended = 0;
  int drained = 0;
  int max_queued = 30;
  bit traffic_on = 1'b0;

  function automatic void plan_runs(input int count, input int first_channel, input int channel_count,
                                    input int repeat_percent, input int max_active, input int max_drain,
                                    input int max_gap);
    run_count = count;
    pushed = 0;
    started = 0;
    ended = 0;
    drained = 0;
    for (int run = 0; run < count; run++) begin
      if (run > 0 && $urandom_range(99) < repeat_percent) begin
        run_chan_of[run] = run_chan_of[run - 1];
        run_group_of[run] = run_group_of[run - 1];
      end else if (run > 1 && $urandom_range(99) < 10) begin
        run_chan_of[run] = run_chan_of[run - 2];
        run_group_of[run] = run_group_of[run - 2];
      end else begin
        run_chan_of[run] = first_channel + $urandom_range(channel_count - 1);
        run_group_of[run] = $urandom_range(GROUPS - 1);
      end
      active_length[run] = $urandom_range(max_active);
      drain_after[run] = $urandom_range(max_drain);
      push_gap[run] = $urandom_range(99) < 30 ? 0 : $urandom_range(max_gap);
    end
  endfunction

  // pusher
  int generation = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (traffic_on && pushed < run_count && pushed - drained < max_queued) begin
        repeat (push_gap[pushed]) @(negedge clk);
        if (traffic_on) begin
          run_push = 1'b1;
          run_chan = 4'(run_chan_of[pushed]);
          run_group = 6'(run_group_of[pushed]);
          @(negedge clk);
          run_push = 1'b0;
          push_cycle[pushed] = cycle - 1;
          pushed++;
        end
      end
    end
  end

  // Runner. It starts run i in bank i mod 2 once bank_loaded is high and the
  // drain of run i-2 has had two cycles to lower it.
  function automatic void check_loaded(input int run, input int bank);
    int channel = run_chan_of[run];
    int group = run_group_of[run];
    if (known[channel][group]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int weight = 0; weight < LANE_WEIGHTS; weight++) begin
          logic [31:0] expected = reference[channel][group][branch_of(lane, weight)];
          check(lane_bank[lane][bank][weight] === expected,
                $sformatf("run %0d (%0d/%0d) lane %0d weight %0d loaded %08x, expected %08x",
                          run, channel, group, lane, weight, lane_bank[lane][bank][weight], expected));
        end
      end
    end
  endfunction

  function automatic void update_run(input int run, input int bank);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int weight = 0; weight < LANE_WEIGHTS; weight++) begin
        logic [31:0] updated = lane_bank[lane][bank][weight] + 32'(run * 7919 + weight * 131 + lane * 17 + 1);
        lane_bank[lane][bank][weight] = updated;
        reference[run_chan_of[run]][run_group_of[run]][branch_of(lane, weight)] = updated;
      end
    end
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      if (traffic_on && started < run_count && started < pushed
          && (started < 2 || (drained >= started - 1 && cycle >= drain_cycle[started - 2] + 2))
          && bank_loaded[started % 2]) begin
        automatic int run = started;
        automatic int bank = run % 2;
        automatic int run_generation = generation;
        bank_in_use[bank] = 1'b1;
        started++;
        check_loaded(run, bank);
        repeat (active_length[run]) @(negedge clk);
        if (generation == run_generation) begin
          update_run(run, bank);
          end_cycle[run] = cycle;
          ended++;
        end
      end
    end
  end

  // drainer
  bit draining = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (draining) begin
        bank_drained = 2'b00;
        draining = 1'b0;
      end
      if (drained > 0 && cycle == drain_cycle[drained - 1] + 1) begin
        check(!bank_loaded[(drained - 1) % 2], "bank still loaded after its drain");
      end
      if (traffic_on && drained < ended && cycle >= end_cycle[drained] + drain_after[drained]) begin
        bank_drained[drained % 2] = 1'b1;
        draining = 1'b1;
        bank_in_use[drained % 2] = 1'b0;
        drain_cycle[drained] = cycle;
        drained++;
      end
    end
  end

  // busy from two cycles after a push until the drain
  always @(negedge clk) begin
    if (traffic_on) begin
      for (int run = drained; run < pushed; run++) begin
        if (cycle >= push_cycle[run] + 2) begin
          check(chan_busy[run_chan_of[run]] == 1'b1,
                $sformatf("channel %0d not busy with run %0d outstanding", run_chan_of[run], run));
        end
      end
    end
  end

  // Host commands beside the traffic: reads and writes of idle channels, and
  // reads of channels with a run outstanding, which must be refused
  bit host_traffic = 1'b0;
  int host_first_idle;
  int host_refused = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (host_traffic && host_queue.size() == 0 && host_finished == host_issued && $urandom_range(3) == 0) begin
        automatic int busy_channel = -1;
        for (int run = drained; run < pushed; run++) begin
          if (cycle >= push_cycle[run] + 2) begin
            busy_channel = run_chan_of[run];
          end
        end
        if (busy_channel >= 0 && $urandom_range(3) == 0) begin
          host_request(OP_READ, busy_channel, $urandom_range(GROUPS - 1), $urandom_range(BRANCHES - 1), 32'd0, 1'b1);
          host_refused++;
        end else begin
          host_request($urandom_range(1) ? OP_READ : OP_WRITE, host_first_idle + $urandom_range(SERVED - 1 - host_first_idle),
                       $urandom_range(GROUPS - 1), $urandom_range(BRANCHES - 1), $urandom, 1'b0);
        end
      end
    end
  end

  // store clock activity
  int gated_edges = 0;
  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  // Scenario steps
  int mark;
  int idle_count;

  task automatic wait_host();
    while (host_queue.size() > 0 || host_finished != host_issued) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_traffic(input int timeout);
    mark = cycle;
    traffic_on = 1'b1;
    while (drained < run_count && cycle < mark + timeout) begin
      @(negedge clk);
    end
    check(drained == run_count, $sformatf("traffic stalled: %0d pushed, %0d started, %0d drained of %0d",
                                          pushed, started, drained, run_count));
    traffic_on = 1'b0;
    $display("cycle %0d: %0d runs in %0d cycles", cycle, drained, cycle - mark);
  endtask

  task automatic quiet(input int length);
    repeat (40) @(negedge clk);
    check(chan_busy == 16'h0000 && bank_loaded == 2'b00, "store not idle");
    mark = gated_edges;
    repeat (length) @(negedge clk);
    check(gated_edges == mark, $sformatf("store clock ran %0d cycles while idle", gated_edges - mark));
    snapshot_request = !snapshot_request;
    @(negedge clk);
    compare_image();
  endtask

  task automatic reset_core();
    @(negedge clk);
    rst = 1'b1;
    traffic_on = 1'b0;
    generation++;
    repeat (2) @(negedge clk);
    mark = gated_edges;
    repeat (8) @(negedge clk);
    check(gated_edges - mark == 8, "store clock not forced on during reset");
    rst = 1'b0;
    bank_in_use[0] = 1'b0;
    bank_in_use[1] = 1'b0;
    bank_drained = 2'b00;
    run_push = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    $display("wstore_tb: LANES=%0d", LANES);
    reset_core();
    quiet(20);

    // initialization of every served channel, then single weights
    for (int channel = 0; channel < SERVED; channel++) begin
      host_request(OP_INIT, channel, 0, 0, 32'h1000_0000 + 32'(channel * 32'h0001_0101), 1'b0);
    end
    for (int index = 0; index < 300; index++) begin
      host_request($urandom_range(1) ? OP_READ : OP_WRITE, $urandom_range(SERVED - 1), $urandom_range(GROUPS - 1),
                   $urandom_range(BRANCHES - 1), $urandom, 1'b0);
    end
    for (int branch = 0; branch < BRANCHES; branch++) begin
      host_request(OP_WRITE, 3, 47, branch, 32'hA5A5_0000 + 32'(branch), 1'b0);
    end
    for (int branch = 0; branch < BRANCHES; branch++) begin
      host_request(OP_READ, 3, 47, branch, 32'd0, 1'b0);
    end
    wait_host();
    check(init_latency_max <= GROUPS * (3 - LANES) + 12, $sformatf("initialization took %0d cycles", init_latency_max));
    $display("cycle %0d: initialization in %0d cycles", cycle, init_latency_max);
    quiet(20);

    // refusals: group above 47, an enabled channel, a channel beyond the lanes
    host_request(OP_READ, 2, 48, 0, 32'd0, 1'b1);
    host_request(OP_WRITE, 2, 63, 5, 32'hDEAD_BEEF, 1'b1);
    host_request(OP_INIT, 2, 50, 0, 32'hDEAD_BEEF, 1'b1);
    wait_host();
    chan_enable = 16'h0020;
    host_request(OP_WRITE, 5, 10, 3, 32'hDEAD_BEEF, 1'b1);
    host_request(OP_INIT, 5, 0, 0, 32'hDEAD_BEEF, 1'b1);
    host_request(OP_READ, 5, 10, 3, 32'd0, 1'b1);
    wait_host();
    chan_enable = 16'h0000;
    host_request(OP_READ, 5, 10, 3, 32'd0, 1'b0);
    if (LANES == 1) begin
      host_request(OP_READ, 8, 0, 0, 32'd0, 1'b1);
      host_request(OP_INIT, 12, 0, 0, 32'hDEAD_BEEF, 1'b1);
    end
    wait_host();
    quiet(20);

    // one run by hand: refused while queued, loaded, in use and written back
    run_push = 1'b1;
    run_chan = 4'd1;
    run_group = 6'd7;
    @(negedge clk);
    run_push = 1'b0;
    @(negedge clk);
    check(chan_busy == 16'h0002, "channel 1 not busy after its push");
    host_request(OP_WRITE, 1, 7, 0, 32'hDEAD_BEEF, 1'b1);
    host_request(OP_INIT, 1, 0, 0, 32'hDEAD_BEEF, 1'b1);
    host_request(OP_READ, 0, 20, 0, 32'd0, 1'b0);
    wait_host();
    mark = cycle;
    while (!bank_loaded[0]) begin
      @(negedge clk);
    end
    bank_in_use[0] = 1'b1;
    run_chan_of[0] = 1;
    run_group_of[0] = 7;
    check_loaded(0, 0);
    host_request(OP_READ, 1, 7, 0, 32'd0, 1'b1);
    wait_host();
    update_run(0, 0);
    bank_drained = 2'b01;
    bank_in_use[0] = 1'b0;
    @(negedge clk);
    bank_drained = 2'b00;
    host_request(OP_READ, 1, 7, 0, 32'd0, 1'b1);
    wait_host();
    quiet(20);
    host_request(OP_READ, 1, 7, 0, 32'd0, 1'b0);
    wait_host();

    // The sequencer stand-in counts runs from reset, so the store is reset
    // before each traffic phase and starts again at bank 0.
    reset_core();

    // a push and a host command in the first cycle after the reset
    run_push = 1'b1;
    run_chan = 4'd2;
    run_group = 6'd5;
    host_request(OP_READ, 6, 40, 17, 32'd0, 1'b0);
    @(negedge clk);
    run_push = 1'b0;
    while (!bank_loaded[0]) begin
      @(negedge clk);
    end
    run_chan_of[0] = 2;
    run_group_of[0] = 5;
    check_loaded(0, 0);
    bank_drained = 2'b01;
    @(negedge clk);
    bank_drained = 2'b00;
    wait_host();
    quiet(20);
    reset_core();

    // back-to-back runs of one group: every load waits for the write-back
    plan_runs(40, 0, 1, 100, 4, 4, 2);
    for (int run = 0; run < 40; run++) begin
      run_group_of[run] = 9;
    end
    wait_traffic(20000);
    quiet(20);
    reset_core();

    // short runs on four channels with many repeats of a group, with host
    // commands on the other channels and refusals on the busy ones
    plan_runs(500, 0, 4, 30, 30, 30, 20);
    host_first_idle = 4;
    host_traffic = 1'b1;
    wait_traffic(200000);
    host_traffic = 1'b0;
    wait_host();
    $display("cycle %0d: %0d host commands beside the traffic, %0d refused", cycle, host_finished, host_refused);
    check(host_refused > 10, "too few refusals exercised");
    quiet(20);
    for (int index = 0; index < 50; index++) begin
      host_request(OP_READ, $urandom_range(3), $urandom_range(GROUPS - 1), $urandom_range(BRANCHES - 1), 32'd0, 1'b0);
    end
    wait_host();
    reset_core();

    // a burst that fills the run queue while the loop stalls, long runs
    plan_runs(96, 0, SERVED, 5, 200, 60, 0);
    max_queued = 32;
    wait_traffic(200000);
    max_queued = 30;
    quiet(20);

    // core reset in the middle of traffic: the queue restarts empty, and the
    // weights of runs not yet written back become unknown
    reset_core();
    plan_runs(300, 0, 4, 20, 20, 20, 10);
    traffic_on = 1'b1;
    repeat (600 + $urandom_range(400)) @(negedge clk);
    $display("cycle %0d: core reset with %0d runs pushed, %0d drained", cycle, pushed, drained);
    for (int run = 0; run < pushed; run++) begin
      known[run_chan_of[run]][run_group_of[run]] = 1'b0;
    end
    reset_core();
    quiet(20);
    for (int channel = 0; channel < 4; channel++) begin
      host_request(OP_INIT, channel, 0, 0, 32'h2000_0000 + 32'(channel), 1'b0);
    end
    wait_host();
    plan_runs(100, 0, 4, 20, 20, 20, 10);
    wait_traffic(100000);
    quiet(20);

    $display("wstore_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
