// Carrier queue and timing of the combining loop.
// Committed carriers wait here in commit order. At every slot boundary the
// sequencer starts the oldest one, leaves the slot empty so an ended run can
// drain, or holds the whole loop. It follows each carrier for three slots to
// release its buffer slot and to report when the last carrier of a bank's run
// has written its weights.
module dcmb_sequencer #(
  parameter int LANES = 2,
  localparam int PHASE_BITS = $clog2(32 / LANES),
  localparam int SLOT_BITS = $clog2(16 * LANES)
) (
  input  logic                      clk,
  input  logic                      rst,

  // commits from the input stage
  input  logic                      commit_valid,
  input  logic [SLOT_BITS-1:0]      commit_slot,
  input  logic [3:0]                commit_chan,
  input  logic [12:0]               commit_carrier,
  input  logic [7:0]                commit_symbol,
  input  logic                      commit_run_start,
  input  logic                      commit_run_last,
  input  logic                      flush_mark,
  output logic                      slot_free,

  // weight store
  input  logic [1:0]                bank_loaded,
  output logic [1:0]                bank_drained,

  // output formatter
  input  logic                      out_credit,

  // loop timing
  output logic [LANES-1:0]          lane_enable,
  output logic                      slicer_enable,
  output logic [PHASE_BITS-1:0]     phase,
  output logic [2:0]                flight_valid,
  output logic [2:0][SLOT_BITS-1:0] flight_slot,
  output logic [1:0]                flight_bank,
  output logic [3:0]                start_chan,
  output logic [12:0]               start_carrier,
  output logic [7:0]                start_symbol
);

  localparam int BRANCHES = 32 / LANES;
  localparam int SLOTS = 16 * LANES;
  localparam int CREDITS = 8;
  localparam logic [PHASE_BITS-1:0] LAST_PHASE = PHASE_BITS'(BRANCHES - 1);

  // A carrier's last gradient read is at phase 6 of its third slot.
  localparam logic [PHASE_BITS-1:0] RELEASE_PHASE = PHASE_BITS'(7);

  typedef struct packed {
    logic [3:0]  chan;
    logic [12:0] carrier;
    logic [7:0]  symbol;
    logic        run_start;
    logic        run_last;
  } queued_t;

  // queue of committed carriers, kept by buffer slot
  queued_t              queue [SLOTS];
  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS:0]   waiting;
  logic [3:0]           head_chan;
  logic [12:0]          head_carrier;
  logic [7:0]           head_symbol;

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      queue[commit_slot] <= '{
        chan: commit_chan,
        carrier: commit_carrier,
        symbol: commit_symbol,
        run_start: commit_run_start,
        run_last: commit_run_last
      };
    end
  end

  assign head_chan = queue[head].chan;
  assign head_carrier = queue[head].carrier;
  assign head_symbol = queue[head].symbol;

  // The decision reads the head's run flags from registers. They are
  // prepared for both possible heads of the next cycle, with a commit into
  // either slot taken straight from the input stage.
  logic                 head_present;
  logic                 head_run_start;
  logic                 head_run_last;
  logic [SLOT_BITS-1:0] head_after;
  logic [1:0]           flags_here;
  logic [1:0]           flags_after;

  assign head_after = head + SLOT_BITS'(1);

  always_comb begin
    if (commit_valid && commit_slot == head) begin
      flags_here = {commit_run_start, commit_run_last};
    end else begin
      flags_here = {queue[head].run_start, queue[head].run_last};
    end
    if (commit_valid && commit_slot == head_after) begin
      flags_after = {commit_run_start, commit_run_last};
    end else begin
      flags_after = {queue[head_after].run_start, queue[head_after].run_last};
    end
  end

  // run and bank state
  logic                          advance;
  logic                          at_last;
  logic [3:0]                    credits;
  logic                          credit_available;
  logic                          run_bank;
  logic                          last_open;
  logic                          tail_ended;
  logic [1:0]                    bank_active;
  logic [1:0]                    bank_waiting;
  logic [2:0]                    flight_bank_all;
  logic                          current_bank;
  logic                          run_continues;
  logic                          new_bank_ready;

  // The run of the last started carrier goes on while the next carrier (queued
  // or still to come) belongs to it.
  assign current_bank = ~run_bank;
  assign run_continues = last_open && (head_present ? !head_run_start : !tail_ended);
  assign new_bank_ready = bank_loaded[run_bank] && !bank_active[run_bank] && !bank_waiting[run_bank];

  // slot decision
  logic boundary;
  logic start;
  logic hold;
  logic advance_next;

  assign boundary = !advance || at_last;
  assign start = boundary && head_present && credit_available && (!head_run_start || new_bank_ready);
  assign hold = boundary && (head_present ? !credit_available : run_continues);
  assign advance_next = !hold;

  logic [SLOT_BITS:0]    waiting_next;
  logic [3:0]            credits_next;
  logic [PHASE_BITS-1:0] phase_next;

  assign waiting_next = waiting + (SLOT_BITS+1)'(commit_valid) - (SLOT_BITS+1)'(start);
  assign credits_next = credits + 4'(out_credit) - 4'(start);
  assign phase_next = advance ? phase + PHASE_BITS'(1) : phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b1;
      phase <= LAST_PHASE;
      at_last <= 1'b1;
      flight_valid <= '0;
      head <= '0;
      waiting <= '0;
      head_present <= 1'b0;
      credits <= 4'(CREDITS);
      credit_available <= 1'b1;
      run_bank <= 1'b0;
      last_open <= 1'b0;
      tail_ended <= 1'b0;
    end else begin
      advance <= advance_next;
      phase <= phase_next;
      at_last <= phase_next == LAST_PHASE;
      if (advance && at_last) begin
        flight_valid <= {flight_valid[1:0], start};
      end else if (start) begin
        flight_valid[0] <= 1'b1;
      end
      head <= start ? head_after : head;
      waiting <= waiting_next;
      head_present <= waiting_next != '0;
      credits <= credits_next;
      credit_available <= credits_next != '0;
      if (start) begin
        last_open <= !head_run_last;
      end
      if (start && head_run_start) begin
        run_bank <= ~run_bank;
      end
      tail_ended <= flush_mark || (tail_ended && !commit_valid);
    end
    {head_run_start, head_run_last} <= start ? flags_after : flags_here;
  end

  // carriers in flight: the one in its first slot, then the two before it
  always_ff @(posedge clk) begin
    if (advance && at_last) begin
      flight_slot[2] <= flight_slot[1];
      flight_slot[1] <= flight_slot[0];
      flight_bank_all[2] <= flight_bank_all[1];
      flight_bank_all[1] <= flight_bank_all[0];
    end
    if (start) begin
      flight_slot[0] <= head;
      flight_bank_all[0] <= head_run_start ? run_bank : current_bank;
      start_chan <= head_chan;
      start_carrier <= head_carrier;
      start_symbol <= head_symbol;
    end
  end

  assign flight_bank = flight_bank_all[1:0];

  // Drained banks. A bank drains once its run can get no more carriers and
  // none of its carriers is in flight. The store then writes it back, and the
  // bank is used again only after the store has dropped and raised its
  // loaded flag.
  logic [1:0] bank_in_flight;
  logic [1:0] drain;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_in_flight[bank] = 1'b0;
      for (int slot = 0; slot < 3; slot++) begin
        if (flight_valid[slot] && flight_bank_all[slot] == 1'(bank)) begin
          bank_in_flight[bank] = 1'b1;
        end
      end
      drain[bank] = bank_active[bank] && !bank_in_flight[bank]
                 && (current_bank != 1'(bank) || !run_continues);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_active <= '0;
      bank_waiting <= '0;
      bank_drained <= '0;
    end else begin
      bank_drained <= drain;
      for (int bank = 0; bank < 2; bank++) begin
        if (start && head_run_start && run_bank == 1'(bank)) begin
          bank_active[bank] <= 1'b1;
        end else if (drain[bank]) begin
          bank_active[bank] <= 1'b0;
        end
        if (drain[bank]) begin
          bank_waiting[bank] <= 1'b1;
        end else if (!bank_loaded[bank]) begin
          bank_waiting[bank] <= 1'b0;
        end
      end
    end
  end

  // slot release and loop enables
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= 1'b0;
      lane_enable <= '1;
      slicer_enable <= 1'b1;
    end else begin
      slot_free <= advance && phase == RELEASE_PHASE && flight_valid[2];
      lane_enable <= {LANES{advance_next}};
      slicer_enable <= advance_next;
    end
  end

endmodule
