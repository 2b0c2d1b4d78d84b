// Top-level testbench of the combiner. It runs one case of tests/cases, chosen
// with +test=NAME, and checks every demapper transfer, every AXI response and
// the handshake rules of all three ports. Bench inputs change a quarter or half
// of a clk period after an edge, and monitors sample at the edges, so no input
// ever moves on a clock edge.
module dcmb_tb;

  localparam real MIN_CARRIERS_PER_US = 79.3;
  localparam int STALL_CYCLES = 20000;
  localparam int QUIET_CYCLES = 512;
  localparam int POWER_ON_RESET_CYCLES = 16;

  // A reset takes effect within 4 cycles of the pin (two synchronizer and two
  // distribution stages) and clears the outputs at the next edge, so outputs
  // are judged from the 6th edge after the pin falls.
  localparam int RESET_SETTLE_EDGES = 6;

  // The AXI readies learn of a core reset through the crossing, so they get
  // 6 axi_clk edges instead.
  localparam int CORE_RESET_AXI_EDGES = 6;

  // A ready that must rise within 8 cycles of a release is seen by the 9th edge.
  localparam int RELEASE_READY_EDGES = 9;

  // A reset is in effect from the 5th edge of its own clock after the pin
  // falls through the 4th edge after it rises, so no AXI transfer may happen
  // at those edges.
  localparam longint RESET_EFFECT_EDGE = 5;
  localparam longint RESET_RELEASE_EDGES = 4;

  // A race request's response comes within this many axi_clk cycles once the
  // reset has ended
  localparam int RACE_RESPONSE_EDGES = 64;

  // race_stream: three whole carriers from an idle FFT queue, with rst_n
  // falling from 8 cycles before to 8 after the second carrier's first beat,
  // so that a beat is always offered when the reset takes effect
  localparam int STREAM_CARRIERS = 3;
  localparam int STREAM_OFFSET_LIMIT = 8;

  // The weight store's clock gate must be closed in the quiet time at the end
  // of a run once this many cycles have passed. A run's last weight write comes
  // at most 23 cycles after its last output (cycle 45 of the carrier's slot
  // against 22), and the write-back then takes four link beats and one macro
  // write. An initialization left running by an AXI reset takes about 50.
  localparam int STORE_IDLE_CYCLES = 128;

  typedef struct packed {
    logic [3:0]  chan;
    logic [12:0] carrier;
    logic [7:0]  symbol;
    logic [1:0]  carrier_class;
    logic [7:0]  exponent;
    logic [31:0] data;
  } carrier_t;

  typedef struct packed {
    logic         gap;
    logic [31:0]  cycles;
    logic [3:0]   chan;
    logic [12:0]  carrier;
    logic [7:0]   symbol;
    logic [127:0] data;
  } fft_item_t;

  typedef struct packed {
    logic [31:0] line;
    logic [31:0] data;
    logic [1:0]  response;
    logic        error_allowed;
  } response_t;

  // clocks and resets
  real period_ns = 0.732422;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // FFT port
  logic         fft_valid = 1'b0;
  wire          fft_ready;
  logic [127:0] fft_data = '0;
  logic [3:0]   fft_chan = '0;
  logic [12:0]  fft_carrier = '0;
  logic [7:0]   fft_symbol = '0;

  // demapper port
  wire          dm_valid;
  logic         dm_ready = 1'b0;
  wire [31:0]   dm_data;
  wire [7:0]    dm_exp;
  wire [3:0]    dm_chan;
  wire [12:0]   dm_carrier;
  wire [7:0]    dm_symbol;
  wire [1:0]    dm_class;

  // register port
  logic [11:0]  s_axi_awaddr = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  wire [1:0]    s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  wire [31:0]   s_axi_rdata;
  wire [1:0]    s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;

  // test port
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire [15:0]   scan_out;

  dcmb dut (.*);

  // run state
  string test_name = "";
  string case_dir = "tests/cases";
  string command_text = "start";
  int line_number = 0;
  bit failed = 1'b0;
  bit finished = 1'b0;
  bit holding = 1'b1;
  bit store_idle = 1'b0;
  longint idle_start_cycle = 0;
  longint max_cycles = 4000000;
  longint cycle_count = 0;
  longint commands_done = 0;

  // expected outputs, split into phases at the core resets
  carrier_t expected_outputs[$];
  int expected_lines[$];
  int phase_starts[$];
  int phase_ends[$];
  int expected_index = 0;
  int phase_requests = 0;
  int phases_started = 0;

  // The input rules, applied in stimulus order, tell drain how many outputs
  // of the phase are due so far.
  bit channel_enabled [16] = '{default: 1'b0};
  int input_beats = 0;
  logic [24:0] input_tags = '0;
  int due_outputs = 0;

  // FFT driver
  fft_item_t fft_queue[$];
  int fft_gap_left = 0;
  longint beats_taken = 0;
  longint beats_seen = 0;
  int fft_flush_requests = 0;
  int fft_flushes_done = 0;

  // demapper side
  int ready_percent = 100;
  longint outputs_received = 0;
  bit dm_held = 1'b0;
  carrier_t dm_held_value = '0;

  // throughput window
  bit measure_requested = 1'b0;
  bit measuring = 1'b0;
  longint measure_first_cycle = 0;
  longint measure_last_cycle = 0;
  longint measure_count = 0;

  // register port
  response_t write_responses_due[$];
  response_t read_responses_due[$];
  response_t write_staged = '0;
  response_t read_staged = '0;
  longint writes_accepted = 0;
  longint reads_accepted = 0;
  longint responses_checked = 0;
  longint axi_transfers = 0;
  bit b_held = 1'b0;
  logic [1:0] b_held_response = '0;
  bit r_held = 1'b0;
  logic [33:0] r_held_value = '0;

  // Edges are numbered by the clock generator before it drives them, so every
  // process at an edge sees its number. A pin's fall and rise are recorded as
  // the last edge before them, and the power-on reset falls before edge 1.
  longint clk_edge_number = 0;
  longint axi_edge_number = 0;
  longint core_fall_edge = 0;
  longint core_rise_edge = -1;
  longint axi_fall_edge = 0;
  longint axi_rise_edge = -1;

  // race command: the responses due for a request taken before its reset takes
  // effect (write_staged, read_staged) and after the reset has ended
  bit race_open = 1'b0;
  bit race_core = 1'b0;
  bit race_released = 1'b0;
  bit race_taken = 1'b0;
  bit race_taken_late = 1'b0;
  longint race_taken_edge = 0;
  response_t write_late = '0;
  response_t read_late = '0;
  int races_early = 0;
  int races_late = 0;

  // race_stream command: the carriers that the next core race offers
  bit stream_armed = 1'b0;
  logic [3:0] stream_chan = '0;
  logic [12:0] stream_carrier = '0;
  logic [7:0] stream_symbol = '0;
  int stream_offset = 0;
  int streams_run = 0;
  longint stream_last_edge = 0;
  longint last_beat_edge = 0;

  // reset tracking
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 1'b0;
  bit fft_ready_due = 1'b0;
  int axi_low_edges = 0;
  int core_low_axi_edges = 0;
  bit axi_reset_seen = 1'b0;
  longint release_cycle = -1;
  bit release_bound = 1'b0;

  // random sources, one per consumer so that the order of processes does not matter
  logic [31:0] dm_random_state = 32'h1;
  logic [31:0] axi_random_state = 32'h2;
  logic [31:0] skew_random_state = 32'h3;

  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic string show_carrier(carrier_t value);
    return $sformatf("%h %h %h %h %h %h", value.chan, value.carrier, value.symbol,
                     value.carrier_class, value.exponent, value.data);
  endfunction

  function automatic void fail(string message);
    if (!failed && !finished) begin
      failed = 1'b1;
      $display("ERROR: %s", message);
      $display("ERROR: at %0.3f ns, clk cycle %0d, stimulus line %0d (%s)",
               $realtime, cycle_count, line_number, command_text);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic bit outputs_due_received();
    return phases_started == phase_requests && expected_index - phase_starts[phases_started] >= due_outputs;
  endfunction

  function automatic void commit_rule(input logic [3:0] chan, input logic [12:0] carrier, input logic [7:0] symbol);
    if (input_beats > 0 && {chan, carrier, symbol} != input_tags) begin
      input_beats = 0;
    end
    input_tags = {chan, carrier, symbol};
    input_beats++;
    if (input_beats == 8) begin
      input_beats = 0;
      if (channel_enabled[chan] && carrier <= 13'd5616) begin
        due_outputs++;
      end
    end
  endfunction

  function automatic bit reset_in_effect(input longint position, input longint fall, input longint rise);
    return position >= fall + RESET_EFFECT_EDGE && (rise < fall || position <= rise + RESET_RELEASE_EDGES);
  endfunction

  function automatic string edge_text(input longint position, input longint fall, input longint rise,
                                      input string clock, input string pin);
    if (rise < fall) begin
      return $sformatf("%s edge %0d after %s fell", clock, position - fall, pin);
    end
    return $sformatf("%s edge %0d after %s rose", clock, position - rise, pin);
  endfunction

  // A race request is late when it is taken after its reset has ended.
  function automatic bit race_late();
    if (!race_open || !race_released) begin
      return 1'b0;
    end
    if (race_core) begin
      return clk_edge_number > core_rise_edge + RESET_RELEASE_EDGES;
    end
    return axi_edge_number > axi_rise_edge + RESET_RELEASE_EDGES;
  endfunction

  function automatic bit fft_idle();
    return fft_queue.size() == 0 && !fft_valid && fft_gap_left == 0;
  endfunction

  // clocks: axi_clk is clk divided by two, rising edges aligned
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_edge_number++;
      if (!axi_clk) begin
        axi_edge_number++;
      end
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // FFT driver
  always @(negedge clk) begin
    bit pending;
    fft_item_t item;

    pending = fft_valid && beats_taken == beats_seen;
    beats_seen = beats_taken;

    if (fft_flushes_done != fft_flush_requests) begin
      fft_flushes_done = fft_flush_requests;
      fft_gap_left = 0;
      fft_valid = 1'b0;
    end else if (!pending) begin
      fft_valid = 1'b0;
      if (fft_gap_left > 0) begin
        fft_gap_left--;
      end else begin
        while (fft_queue.size() > 0 && fft_queue[0].gap && fft_queue[0].cycles == 0) begin
          void'(fft_queue.pop_front());
        end
        if (fft_queue.size() > 0) begin
          item = fft_queue.pop_front();
          if (item.gap) begin
            fft_gap_left = int'(item.cycles) - 1;
          end else begin
            fft_chan = item.chan;
            fft_carrier = item.carrier;
            fft_symbol = item.symbol;
            fft_data = item.data;
            fft_valid = 1'b1;
          end
        end
      end
    end
  end

  // demapper ready, and the AXI response readies once per axi_clk cycle
  always @(negedge clk) begin
    if (ready_percent >= 100) begin
      dm_ready = 1'b1;
    end else begin
      dm_ready = (next_random(dm_random_state) % 100) < ready_percent;
    end
  end

  // Both readies drop at once when axi_rst_n falls, so no response is taken during an AXI reset.
  always @(negedge clk) begin
    if (!axi_rst_n) begin
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
    end else if (axi_clk) begin
      s_axi_bready = next_random(axi_random_state) % 4 != 0;
      s_axi_rready = next_random(axi_random_state) % 4 != 0;
    end
  end

  // core side: resets, FFT and demapper handshakes, outputs, watchdog
  longint progress_seen = -1;
  int stall_cycles = 0;

  always @(posedge clk) begin
    carrier_t got;
    longint progress;

    cycle_count++;

    // A core reset ends the phase, and what arrived of it was checked in order.
    while (phases_started != phase_requests) begin
      if (phases_started + 1 >= phase_starts.size()) begin
        fail("the stimulus has more core resets than the expected file has phase lines");
        break;
      end
      phases_started++;
      expected_index = phase_starts[phases_started];
    end

    // core reset at the pin
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= RESET_SETTLE_EDGES) begin
        core_reset_seen = 1'b1;
        if (fft_ready !== 1'b0) begin
          fail($sformatf("fft_ready is %b %0d cycles into a core reset", fft_ready, core_low_edges));
        end
        if (dm_valid !== 1'b0) begin
          fail($sformatf("dm_valid is %b %0d cycles into a core reset", dm_valid, core_low_edges));
        end
      end
    end else begin
      if (core_low_edges > 0) begin
        fft_ready_due = 1'b1;
      end
      core_low_edges = 0;
      core_high_edges++;
      if (fft_ready_due) begin
        if (fft_ready === 1'b1) begin
          fft_ready_due = 1'b0;
        end else if (core_high_edges >= RELEASE_READY_EDGES) begin
          fail("fft_ready did not rise within 8 clk cycles after rst_n rose");
        end
      end
    end

    if (core_reset_seen && ($isunknown(fft_ready) || $isunknown(dm_valid))) begin
      fail($sformatf("unknown control output after reset: fft_ready %b dm_valid %b", fft_ready, dm_valid));
    end

    // FFT beats, none while the logic behind the port is in reset
    if (fft_valid && fft_ready === 1'b1) begin
      beats_taken++;
      last_beat_edge = clk_edge_number;
      if (reset_in_effect(clk_edge_number, core_fall_edge, core_rise_edge)) begin
        fail($sformatf("FFT beat (channel %h carrier %h symbol %h) transferred at %s, with the core reset in effect",
                       fft_chan, fft_carrier, fft_symbol,
                       edge_text(clk_edge_number, core_fall_edge, core_rise_edge, "clk", "rst_n")));
      end
    end

    // demapper transfers, compared in order
    got = '{chan: dm_chan, carrier: dm_carrier, symbol: dm_symbol,
            carrier_class: dm_class, exponent: dm_exp, data: dm_data};

    // Nothing is judged before the power-on reset has acted, because a netlist
    // starts from random state.
    if (rst_n && dm_held && (dm_valid !== 1'b1 || got !== dm_held_value)) begin
      fail($sformatf("demapper output changed before dm_ready: held %s, now dm_valid %b with %s",
                     show_carrier(dm_held_value), dm_valid, show_carrier(got)));
    end
    dm_held = rst_n && dm_valid === 1'b1 && dm_ready !== 1'b1;
    dm_held_value = got;

    if (core_reset_seen && dm_valid === 1'b1 && dm_ready === 1'b1) begin
      outputs_received++;
      if (expected_index >= phase_ends[phases_started]) begin
        fail($sformatf("output %s arrived after the last expected line of its phase", show_carrier(got)));
      end else if (got !== expected_outputs[expected_index]) begin
        fail($sformatf("output %0d (expected file line %0d): expected %s, got %s", outputs_received,
                       expected_lines[expected_index], show_carrier(expected_outputs[expected_index]),
                       show_carrier(got)));
      end
      expected_index++;

      if (measure_requested && !measuring) begin
        measuring = 1'b1;
        measure_first_cycle = cycle_count;
      end
      if (measuring) begin
        measure_count++;
        measure_last_cycle = cycle_count;
      end
    end

    // Weight store clock gate at idle. A netlist has no u_wstore, so only
    // builds from the RTL define RTL_HIERARCHY.
`ifdef RTL_HIERARCHY
    if (store_idle && dut.u_wstore.gate_enable !== 1'b0) begin
      fail($sformatf("the weight store's clock gate is open (gate_enable %b) with no load, write-back or host command due, %0d cycles after the block went idle",
                     dut.u_wstore.gate_enable, cycle_count - idle_start_cycle));
    end
`endif

    // watchdog
    progress = beats_taken + outputs_received + axi_transfers + commands_done;
    if (progress != progress_seen || holding) begin
      progress_seen = progress;
      stall_cycles = 0;
    end else begin
      stall_cycles++;
      if (stall_cycles >= STALL_CYCLES) begin
        fail($sformatf("no progress for %0d clk cycles (outputs %0d, next expected line %0d, FFT queue %0d, responses due %0d)",
                       STALL_CYCLES, outputs_received,
                       expected_index < expected_lines.size() ? expected_lines[expected_index] : 0,
                       fft_queue.size(), write_responses_due.size() + read_responses_due.size()));
      end
    end
    if (cycle_count >= max_cycles) begin
      fail($sformatf("run exceeded its limit of %0d clk cycles", max_cycles));
    end
  end

  // Clock gates in reset (specification, Clocks, resets and modes): while the
  // core reset is asserted, each lane's loop clock gate and the weight store's
  // clock gate are forced on, so that every gated register with a reset is
  // cleared. Sampled at the falling edge of clk, once the reset has stood at
  // two falling edges, because the lane enables are registered. A netlist has
  // neither path, so only builds from the RTL define RTL_HIERARCHY.
`ifdef RTL_HIERARCHY
  int gate_reset_cycles = 0;
  bit core_reset_before = 1'b0;

  always @(negedge clk) begin
    if (core_reset_before && dut.core_rst === 1'b1) begin
      gate_reset_cycles++;
      if (dut.lane_enable !== '1) begin
        fail($sformatf("a lane's loop clock gate is shut (lane_enable %b) during a core reset", dut.lane_enable));
      end
      if (dut.u_wstore.gate_enable !== 1'b1) begin
        fail($sformatf("the weight store's clock gate is shut (gate_enable %b) during a core reset",
                       dut.u_wstore.gate_enable));
      end
    end
    core_reset_before = dut.core_rst === 1'b1;
  end
`endif

  // register port: resets, handshakes and responses
  always @(posedge axi_clk) begin
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    response_t due;

    aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
    w_taken = s_axi_wvalid && s_axi_wready === 1'b1;
    ar_taken = s_axi_arvalid && s_axi_arready === 1'b1;

    // No transfer while the logic behind the port is in reset
    if (aw_taken || w_taken || ar_taken) begin
      if (reset_in_effect(clk_edge_number, core_fall_edge, core_rise_edge)) begin
        fail($sformatf("AXI transfer (AW %b W %b AR %b) at %s, with the core reset in effect",
                       aw_taken, w_taken, ar_taken, edge_text(clk_edge_number, core_fall_edge, core_rise_edge, "clk", "rst_n")));
      end
      if (reset_in_effect(axi_edge_number, axi_fall_edge, axi_rise_edge)) begin
        fail($sformatf("AXI transfer (AW %b W %b AR %b) at %s, with the AXI port's reset in effect",
                       aw_taken, w_taken, ar_taken, edge_text(axi_edge_number, axi_fall_edge, axi_rise_edge, "axi_clk", "axi_rst_n")));
      end
    end

    // A reset at the pin cancels every request that has not been answered.
    if (!axi_rst_n) begin
      axi_low_edges++;
      write_responses_due.delete();
      read_responses_due.delete();
      if (axi_low_edges >= RESET_SETTLE_EDGES) begin
        axi_reset_seen = 1'b1;
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
          fail($sformatf("AXI port active %0d cycles into an AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                         axi_low_edges, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        end
      end
    end else begin
      axi_low_edges = 0;
    end

    if (!rst_n) begin
      core_low_axi_edges++;
      if (core_low_axi_edges >= CORE_RESET_AXI_EDGES &&
          {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b0) begin
        fail($sformatf("AXI port takes requests %0d axi_clk cycles into a core reset: awready %b wready %b arready %b",
                       core_low_axi_edges, s_axi_awready, s_axi_wready, s_axi_arready));
      end
    end else begin
      core_low_axi_edges = 0;
    end

    if (axi_reset_seen &&
        $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
      fail($sformatf("unknown AXI control output: awready %b wready %b arready %b bvalid %b rvalid %b",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end

    // responses held until taken
    if (axi_rst_n && b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held_response)) begin
      fail($sformatf("write response withdrawn or changed before bready: bvalid %b bresp %0d, was %0d",
                     s_axi_bvalid, s_axi_bresp, b_held_response));
    end
    b_held = axi_rst_n && s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
    b_held_response = s_axi_bresp;

    if (axi_rst_n && r_held && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_held_value)) begin
      fail($sformatf("read response withdrawn or changed before rready: rvalid %b rresp %0d rdata %h, was %0d %h",
                     s_axi_rvalid, s_axi_rresp, s_axi_rdata, r_held_value[33:32], r_held_value[31:0]));
    end
    r_held = axi_rst_n && s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
    r_held_value = {s_axi_rresp, s_axi_rdata};

    // responses, matched in order against the requests taken
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      axi_transfers++;
      if (write_responses_due.size() == 0) begin
        fail($sformatf("write response %0d with no write outstanding", s_axi_bresp));
      end else begin
        due = write_responses_due.pop_front();
        responses_checked++;
        if (s_axi_bresp !== due.response && !(due.error_allowed && s_axi_bresp === 2'b10)) begin
          fail($sformatf("write of stimulus line %0d: expected response %0d, got %0d",
                         due.line, due.response, s_axi_bresp));
        end
      end
    end

    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      axi_transfers++;
      if (read_responses_due.size() == 0) begin
        fail($sformatf("read response %0d (data %h) with no read outstanding", s_axi_rresp, s_axi_rdata));
      end else begin
        due = read_responses_due.pop_front();
        responses_checked++;
        if ((s_axi_rresp !== due.response || s_axi_rdata !== due.data) &&
            !(due.error_allowed && s_axi_rresp === 2'b10 && s_axi_rdata === '0)) begin
          fail($sformatf("read of stimulus line %0d: expected data %h response %0d, got data %h response %0d",
                         due.line, due.data, due.response, s_axi_rdata, s_axi_rresp));
        end
      end
    end

    // requests: one command at a time, address and data of a write together
    if (aw_taken != w_taken) begin
      fail($sformatf("write address and data not taken together: AW %b (valid %b), W %b (valid %b)",
                     aw_taken, s_axi_awvalid, w_taken, s_axi_wvalid));
    end
    if ((aw_taken || ar_taken) && write_responses_due.size() + read_responses_due.size() > 0) begin
      fail("request taken while an earlier response was still due");
    end
    if (race_open && (aw_taken || ar_taken)) begin
      race_taken = 1'b1;
      race_taken_late = race_late();
      race_taken_edge = race_core ? clk_edge_number : axi_edge_number;
    end
    if (aw_taken && w_taken) begin
      axi_transfers++;
      writes_accepted++;
      write_responses_due.push_back(race_open && race_taken_late ? write_late : write_staged);
    end
    if (ar_taken) begin
      axi_transfers++;
      reads_accepted++;
      read_responses_due.push_back(race_open && race_taken_late ? read_late : read_staged);
    end
  end

  // command interpreter; it acts a quarter period after a clk edge
  task automatic step_to_quarter();
    #(period_ns / 4.0);
  endtask

  task automatic wait_cycles(input int cycles);
    holding = 1'b1;
    repeat (cycles) @(posedge clk);
    step_to_quarter();
    holding = 1'b0;
  endtask

  task automatic wait_axi_edge(inout int edges);
    @(posedge axi_clk);
    step_to_quarter();
    edges++;
  endtask

  // A request offered at the release of a reset with nothing outstanding must
  // be taken within 8 axi_clk cycles.
  function automatic void check_release_bound(input int edges, input string what);
    if (release_bound && edges >= RELEASE_READY_EDGES) begin
      fail($sformatf("%s offered at a reset release was not taken within 8 axi_clk cycles", what));
    end
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input logic [1:0] response, input bit posted);
    longint accepted_before;
    int order;
    int edges;

    accepted_before = writes_accepted;
    release_bound = release_bound && release_cycle == cycle_count;
    order = release_cycle == cycle_count ? 0 : int'(next_random(skew_random_state) % 4);
    write_staged = '{line: line_number, data: data, response: response, error_allowed: 1'b0};
    edges = 0;

    // Offer the address or the data one cycle early in a quarter of the writes each.
    if (order != 3) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
    end
    if (order != 2) begin
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_wvalid = 1'b1;
    end
    while (writes_accepted == accepted_before) begin
      wait_axi_edge(edges);
      if (writes_accepted == accepted_before) begin
        check_release_bound(edges, "write");
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    release_bound = 1'b0;

    if (!posted) begin
      while (write_responses_due.size() != 0) begin
        wait_axi_edge(edges);
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response);
    longint accepted_before;
    int edges;

    accepted_before = reads_accepted;
    release_bound = release_bound && release_cycle == cycle_count;
    read_staged = '{line: line_number, data: data, response: response, error_allowed: 1'b0};
    edges = 0;

    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (reads_accepted == accepted_before) begin
      wait_axi_edge(edges);
      if (reads_accepted == accepted_before) begin
        check_release_bound(edges, "read");
      end
    end
    s_axi_arvalid = 1'b0;
    release_bound = 1'b0;

    while (read_responses_due.size() != 0) begin
      wait_axi_edge(edges);
    end
  endtask

  // A race with a stream keeps the FFT queue, which it empties itself.
  task automatic core_reset(input int cycles, input bit flush = 1'b1);
    if (cycles < 8) begin
      fail($sformatf("core_reset of %0d cycles is shorter than the 8 that the interface requires", cycles));
    end
    if (flush) begin
      flush_fft_queue();
    end
    core_fall_edge = clk_edge_number;
    rst_n = 1'b0;
    foreach (channel_enabled[chan]) begin
      channel_enabled[chan] = 1'b0;
    end
    input_beats = 0;
    due_outputs = 0;
    wait_cycles(cycles);
    core_rise_edge = clk_edge_number;
    rst_n = 1'b1;
    phase_requests++;
    release_cycle = cycle_count;
    release_bound = write_responses_due.size() + read_responses_due.size() == 0;
  endtask

  function automatic void flush_fft_queue();
    fft_queue.delete();
    fft_flush_requests++;
  endfunction

  task automatic axi_reset(input int cycles);
    int edges;

    if (cycles < 8) begin
      fail($sformatf("axi_reset of %0d cycles is shorter than the 8 that the interface requires", cycles));
    end
    release_bound = write_responses_due.size() + read_responses_due.size() == 0;
    axi_fall_edge = axi_edge_number;
    axi_rst_n = 1'b0;
    holding = 1'b1;
    edges = 0;
    repeat (cycles) wait_axi_edge(edges);
    holding = 1'b0;
    axi_rise_edge = axi_edge_number;
    axi_rst_n = 1'b1;
    release_cycle = cycle_count;
  endtask

  task automatic next_quarter();
    @(posedge clk);
    step_to_quarter();
  endtask

  // One request against one reset. The offset of the request from the fall
  // and the reset's length are in cycles of the reset's own clock, and the
  // fall comes phase clk cycles after a rising edge of axi_clk.
  task automatic race(input bit core, input int phase, input int offset, input int cycles,
                      input bit write, input logic [11:0] address, input logic [31:0] data,
                      input logic [3:0] strobe, input logic [1:0] response,
                      input logic [31:0] early_data, input logic [31:0] late_data);
    int scale;
    int lead;
    int delay;
    int edges;
    string taken_at;
    bit stream;
    longint stream_beats_before;
    longint stream_beats;
    longint stream_edge;

    if (cycles < 8) begin
      fail($sformatf("race reset of %0d cycles is shorter than the 8 that the interface requires", cycles));
    end
    if (phase != 0 && phase != 1) begin
      fail($sformatf("race phase %0d is not 0 or 1", phase));
    end
    if (write_responses_due.size() + read_responses_due.size() != 0) begin
      fail("race started with a response still due");
    end
    stream = stream_armed;
    stream_armed = 1'b0;
    if (stream && !core) begin
      fail("race_stream is followed by a race of the AXI reset");
    end

    // The fall comes lead cycles after the start, and the request offset
    // cycles after the fall. A stream starts with the race, so its first
    // carrier and offset set the lead.
    scale = core ? 1 : 2;
    lead = offset < 0 ? -offset * scale : 0;
    if (stream) begin
      lead = 8 + stream_offset;
    end
    delay = lead + offset * scale;
    if (delay < 0) begin
      fail($sformatf("race offset %0d comes before its stream starts", offset));
    end

    // Both resets must be over for 8 axi_clk cycles, the time the port may
    // take to offer again, so that only this race's reset decides.
    holding = 1'b1;
    while (clk_edge_number < core_rise_edge + longint'(2 * RELEASE_READY_EDGES) ||
           axi_edge_number < axi_rise_edge + longint'(RELEASE_READY_EDGES) || (stream && !fft_idle())) begin
      next_quarter();
    end

    // axi_clk is high in the clk cycle that follows its rising edge
    do begin
      next_quarter();
    end while ((axi_clk === 1'b1) != ((phase + lead) % 2 == 0));

    write_staged = '{line: line_number, data: '0, response: response, error_allowed: core};
    write_late = '{line: line_number, data: '0, response: response, error_allowed: 1'b0};
    read_staged = '{line: line_number, data: early_data, response: 2'b00, error_allowed: core};
    read_late = '{line: line_number, data: late_data, response: 2'b00, error_allowed: 1'b0};
    race_core = core;
    race_released = 1'b0;
    race_taken = 1'b0;
    race_taken_late = 1'b0;
    race_open = 1'b1;

    // stream from an idle queue, first beat offered at the next falling edge
    if (stream) begin
      stream_beats_before = beats_taken;
      for (int index = 0; index < STREAM_CARRIERS; index++) begin
        repeat (8) begin
          fft_queue.push_back('{gap: 1'b0, cycles: 0, chan: stream_chan, carrier: stream_carrier + 13'(index),
                                symbol: stream_symbol, data: '0});
        end
      end
    end

    fork
      begin
        repeat (lead) next_quarter();
        if (core) begin
          // The offset from the carrier holds only if a beat was taken in
          // every cycle up to the fall.
          if (stream && beats_taken - stream_beats_before != longint'(lead)) begin
            fail($sformatf("the stream of race_stream was taken at %0d beats in the %0d cycles before rst_n fell, not one a cycle",
                           beats_taken - stream_beats_before, lead));
          end
          core_reset(cycles, !stream);
        end else begin
          axi_reset(cycles);
        end
        race_released = 1'b1;

        // The last beat stays offered until the reset has ended, so that it
        // meets every edge at which the reset is in effect.
        if (stream) begin
          repeat (int'(RESET_RELEASE_EDGES)) next_quarter();
          stream_beats = beats_taken - stream_beats_before;
          stream_edge = last_beat_edge - core_fall_edge;
          flush_fft_queue();
        end
      end
      begin
        repeat (delay) next_quarter();
        if (write) begin
          s_axi_awaddr = address;
          s_axi_wdata = data;
          s_axi_wstrb = strobe;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
        end else begin
          s_axi_araddr = address;
          s_axi_arvalid = 1'b1;
        end
        edges = 0;
        while (!race_taken && !failed) begin
          @(posedge axi_clk);
          step_to_quarter();
          if (race_released && !race_taken) begin
            edges++;
            if (edges >= RELEASE_READY_EDGES) begin
              fail("a request held through a reset was not taken within 8 axi_clk cycles after the release");
            end
          end
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
    join
    race_open = 1'b0;
    if (race_taken_late) begin
      taken_at = $sformatf("%s edge %0d after %s rose", core ? "clk" : "axi_clk",
                           race_taken_edge - (core ? core_rise_edge : axi_rise_edge), core ? "rst_n" : "axi_rst_n");
    end else begin
      taken_at = $sformatf("%s edge %0d from %s falling", core ? "clk" : "axi_clk",
                           race_taken_edge - (core ? core_fall_edge : axi_fall_edge), core ? "rst_n" : "axi_rst_n");
    end

    // Every request taken is answered once, unless an AXI reset discarded it.
    edges = 0;
    while (write_responses_due.size() + read_responses_due.size() != 0 && !failed) begin
      @(posedge axi_clk);
      step_to_quarter();
      edges++;
      if (edges > RACE_RESPONSE_EDGES) begin
        fail($sformatf("no response %0d axi_clk cycles after a reset ended, to a request taken at %s",
                       RACE_RESPONSE_EDGES, taken_at));
      end
    end
    if (race_taken_late) begin
      races_late++;
    end else begin
      races_early++;
    end
    $display("line %0d: %s taken at %s", line_number, write ? "write" : "read", taken_at);
    if (stream) begin
      streams_run++;
      if (streams_run == 1 || stream_edge > stream_last_edge) begin
        stream_last_edge = stream_edge;
      end
      $display("line %0d: rst_n fell at clk offset %0d from the first beat of carrier %h, %0d stream beats taken, the last at clk edge %0d from rst_n falling",
               line_number, stream_offset, stream_carrier + 13'd1, stream_beats, stream_edge);
    end

    // A write taken before a core reset is lost with the reset, one taken after it stays.
    if (write) begin
      axi_read(address, race_taken_late ? late_data : early_data, 2'b00);
    end
    holding = 1'b0;
  endtask

  task automatic load_expected(input string path);
    int file;
    int count;
    int line;
    string text;
    string word;
    logic [31:0] fields [6];

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    phase_starts.push_back(0);
    line = 0;
    while ($fgets(text, file) != 0) begin
      line++;
      if (text.len() == 0 || text[0] == "#") begin
        continue;
      end
      if ($sscanf(text, "%s", word) != 1) begin
        continue;
      end
      if (word == "phase") begin
        phase_ends.push_back(expected_outputs.size());
        phase_starts.push_back(expected_outputs.size());
        continue;
      end
      count = $sscanf(text, "%h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4], fields[5]);
      if (count != 6) begin
        fail($sformatf("%s line %0d is not an output line: %s", path, line, text));
        return;
      end
      expected_outputs.push_back('{chan: fields[0][3:0], carrier: fields[1][12:0], symbol: fields[2][7:0],
                                   carrier_class: fields[3][1:0], exponent: fields[4][7:0], data: fields[5]});
      expected_lines.push_back(line);
    end
    phase_ends.push_back(expected_outputs.size());
    $fclose(file);
  endtask

  // main sequence
  initial begin
    int file;
    int count;
    int seed;
    string path;
    string text;
    string word;
    logic [127:0] values [4];
    int number;
    int carriers;
    int beats;
    logic [12:0] carrier;
    real rate;
    string reset_name;
    string request;
    int phase;
    int offset;
    logic [31:0] fields [6];

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if ($value$plusargs("seed=%d", seed)) begin
      dm_random_state = 32'h9E3779B9 ^ seed;
      axi_random_state = 32'h7F4A7C15 ^ seed;
      skew_random_state = 32'h2545F491 ^ seed;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end

    load_expected({case_dir, "/", test_name, ".exp"});
    path = {case_dir, "/", test_name, ".stim"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
    end

    // power-on reset of both domains
    repeat (POWER_ON_RESET_CYCLES) @(posedge clk);
    @(posedge axi_clk);
    step_to_quarter();
    core_rise_edge = clk_edge_number;
    axi_rise_edge = axi_edge_number;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    release_cycle = cycle_count;
    release_bound = 1'b1;
    holding = 1'b0;

    while (!failed && $fgets(text, file) != 0) begin
      line_number++;
      if (text.len() == 0 || text[0] == "#" || $sscanf(text, "%s", word) != 1) begin
        continue;
      end
      command_text = text.substr(0, text.len() - 1 - (text[text.len() - 1] == "\n"));

      case (word)
        "beat": begin
          count = $sscanf(text, "%s %h %h %h %h", word, values[0], values[1], values[2], values[3]);
          if (count != 5) begin
            fail("beat needs C K S D");
          end
          fft_queue.push_back('{gap: 1'b0, cycles: 0, chan: values[0][3:0], carrier: values[1][12:0],
                                symbol: values[2][7:0], data: values[3]});
          commit_rule(values[0][3:0], values[1][12:0], values[2][7:0]);
        end
        "burst": begin
          count = $sscanf(text, "%s %d %d %h %h %h", word, carriers, beats, values[0], values[1], values[2]);
          if (count != 6 || carriers < 1 || beats < 1 || beats > 8) begin
            fail("burst needs N B C K S, with N at least 1 and B from 1 to 8");
          end
          for (int index = 0; index < carriers; index++) begin
            carrier = values[1][12:0] + 13'(index);
            repeat (beats) begin
              fft_queue.push_back('{gap: 1'b0, cycles: 0, chan: values[0][3:0], carrier: carrier,
                                    symbol: values[2][7:0], data: '0});
              commit_rule(values[0][3:0], carrier, values[2][7:0]);
            end
          end
        end
        "gap": begin
          if ($sscanf(text, "%s %d", word, number) != 2) begin
            fail("gap needs N");
          end
          fft_queue.push_back('{gap: 1'b1, cycles: number, chan: '0, carrier: '0, symbol: '0, data: '0});
        end
        "write", "post": begin
          count = $sscanf(text, "%s %h %h %h %d", word, values[0], values[1], values[2], number);
          if (count != 5) begin
            fail($sformatf("%s needs A D M R", word));
          end
          if (values[0][11:0] >= 12'h100 && values[0][11:0] < 12'h140 && values[0][1:0] == 2'b00 && number == 0) begin
            channel_enabled[values[0][5:2]] = values[1][0];
          end
          axi_write(values[0][11:0], values[1][31:0], values[2][3:0], number[1:0], word == "post");
        end
        "read": begin
          count = $sscanf(text, "%s %h %h %d", word, values[0], values[1], number);
          if (count != 4) begin
            fail("read needs A D R");
          end
          axi_read(values[0][11:0], values[1][31:0], number[1:0]);
        end
        "sync": begin
          while (!fft_idle() || write_responses_due.size() != 0) begin
            @(posedge clk);
            step_to_quarter();
          end
          wait_cycles(32);
        end
        "drain": begin
          if (phase_requests < phase_starts.size() &&
              due_outputs > phase_ends[phase_requests] - phase_starts[phase_requests]) begin
            fail($sformatf("drain waits for %0d outputs, but the expected file has %0d in this phase",
                           due_outputs, phase_ends[phase_requests] - phase_starts[phase_requests]));
          end
          do begin
            @(posedge clk);
            step_to_quarter();
          end while (!outputs_due_received());
          wait_cycles(64);
        end
        "wait": begin
          if ($sscanf(text, "%s %d", word, number) != 2) begin
            fail("wait needs N");
          end
          wait_cycles(number);
        end
        "ready": begin
          if ($sscanf(text, "%s %d", word, number) != 2) begin
            fail("ready needs P");
          end
          ready_percent = number;
        end
        "core_reset": begin
          if ($sscanf(text, "%s %d", word, number) != 2) begin
            fail("core_reset needs N");
          end
          core_reset(number);
        end
        "axi_reset": begin
          if ($sscanf(text, "%s %d", word, number) != 2) begin
            fail("axi_reset needs N");
          end
          axi_reset(number);
        end
        "measure": begin
          measure_requested = 1'b1;
        end
        "race_stream": begin
          if ($sscanf(text, "%s %h %h %h %d", word, values[0], values[1], values[2], number) != 5) begin
            fail("race_stream needs C K S J");
          end else if (stream_armed) begin
            fail("race_stream follows another race_stream");
          end else if (number < -STREAM_OFFSET_LIMIT || number > STREAM_OFFSET_LIMIT) begin
            fail($sformatf("race_stream offset %0d is outside -%0d to %0d", number, STREAM_OFFSET_LIMIT,
                           STREAM_OFFSET_LIMIT));
          end else begin
            stream_armed = 1'b1;
            stream_chan = values[0][3:0];
            stream_carrier = values[1][12:0];
            stream_symbol = values[2][7:0];
            stream_offset = number;
            for (int index = 0; index < STREAM_CARRIERS; index++) begin
              repeat (8) begin
                commit_rule(stream_chan, stream_carrier + 13'(index), stream_symbol);
              end
            end
          end
        end
        "race": begin
          // Each form is scanned with exactly its own fields, because a
          // simulator may return -1 instead of a count when the text runs out.
          count = $sscanf(text, "%s %s %d %d %d %s", word, reset_name, phase, offset, number, request);
          if (count != 6 || (reset_name != "core" && reset_name != "axi")) begin
            fail("race needs core or axi, P, K and N");
          end else if (request == "read") begin
            if ($sscanf(text, "%s %s %d %d %d %s %h %h %h", word, reset_name, phase, offset, number, request,
                        fields[0], fields[1], fields[2]) != 9) begin
              fail("race read needs A D0 D1");
            end else begin
              race(reset_name == "core", phase, offset, number, 1'b0, fields[0][11:0], '0, '0, 2'b00,
                   fields[1], fields[2]);
            end
          end else if (request == "write") begin
            if ($sscanf(text, "%s %s %d %d %d %s %h %h %h %h %h %h", word, reset_name, phase, offset, number,
                        request, fields[0], fields[1], fields[2], fields[3], fields[4], fields[5]) != 12) begin
              fail("race write needs A D M R D0 D1");
            end else begin
              race(reset_name == "core", phase, offset, number, 1'b1, fields[0][11:0], fields[1], fields[2][3:0],
                   fields[3][1:0], fields[4], fields[5]);
            end
          end else begin
            fail($sformatf("race request '%s' is not read or write", request));
          end
        end
        default: begin
          fail($sformatf("unknown command '%s'", word));
        end
      endcase
      if (stream_armed && word != "race_stream") begin
        fail("race_stream is not followed by a race command");
      end
      commands_done++;
    end
    $fclose(file);
    command_text = "end of stimulus";
    if (stream_armed) begin
      fail("race_stream is the last command");
    end

    // The last phase must be complete, with as many lines as the stimulus
    // commits carriers, and then nothing more may arrive.
    if (phase_requests + 1 != phase_starts.size()) begin
      fail($sformatf("the expected file has %0d phases, the stimulus %0d", phase_starts.size(), phase_requests + 1));
    end else if (due_outputs != phase_ends[phase_requests] - phase_starts[phase_requests]) begin
      fail($sformatf("the stimulus commits %0d carriers in its last phase, the expected file has %0d lines",
                     due_outputs, phase_ends[phase_requests] - phase_starts[phase_requests]));
    end
    while (!fft_idle() || write_responses_due.size() != 0 || read_responses_due.size() != 0 ||
           !outputs_due_received()) begin
      @(posedge clk);
      step_to_quarter();
    end
    idle_start_cycle = cycle_count;
    wait_cycles(STORE_IDLE_CYCLES);
    store_idle = 1'b1;
    wait_cycles(QUIET_CYCLES - STORE_IDLE_CYCLES);
    store_idle = 1'b0;
    if (outputs_received == 0) begin
      fail("no demapper output was checked");
    end
    if (responses_checked == 0) begin
      fail("no register response was checked");
    end
`ifdef RTL_HIERARCHY
    if (gate_reset_cycles == 0) begin
      fail("the clock gates were never checked during a core reset");
    end
`endif

    if (measure_requested && !failed) begin
      if (measure_count < 2) begin
        fail("the throughput window holds fewer than two outputs");
      end else begin
        rate = real'(measure_count - 1) * 1000.0 / (real'(measure_last_cycle - measure_first_cycle) * period_ns);
        $display("FIGURE carriers_per_us %0.2f", rate);
        if (rate < MIN_CARRIERS_PER_US) begin
          fail($sformatf("throughput %0.2f carriers/us is below %0.1f", rate, MIN_CARRIERS_PER_US));
        end
      end
    end

    if (!failed) begin
      $display("test %s: %0d outputs, %0d register responses, %0d beats in %0d clk cycles",
               test_name, outputs_received, responses_checked, beats_taken, cycle_count);
      if (races_early + races_late > 0) begin
        $display("test %s: %0d race requests taken before their reset took effect, %0d after it ended",
                 test_name, races_early, races_late);
      end
      if (streams_run > 0) begin
        $display("test %s: %0d race streams, the last beat taken at most at clk edge %0d from rst_n falling",
                 test_name, streams_run, stream_last_edge);
      end
`ifdef RTL_HIERARCHY
      $display("test %s: weight store clock gate closed for the last %0d idle cycles", test_name, QUIET_CYCLES - STORE_IDLE_CYCLES);
      $display("test %s: lane and weight store clock gates open in %0d core reset cycles", test_name, gate_reset_cycles);
`endif
      $display("BENCH PASS");
      finished = 1'b1;
      $finish;
    end
  end

endmodule
