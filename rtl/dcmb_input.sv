// Input stage at the west edge.
// Beats are captured straight from the port and counted per carrier. A carrier
// whose tags change before its eighth beat is dropped. At its eighth beat it
// is discarded or committed, and a committed carrier keeps its buffer slot
// until the loop releases it. The stage finds each carrier's group and marks
// where runs start and end.
module dcmb_input #(
  parameter int LANES = 2,
  localparam int SLOT_BITS = $clog2(16 * LANES)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_soon,

  // FFT port
  input  logic                 fft_valid,
  output logic                 fft_ready,
  input  logic [127:0]         fft_data,
  input  logic [3:0]           fft_chan,
  input  logic [12:0]          fft_carrier,
  input  logic [7:0]           fft_symbol,

  // configuration and counters
  input  logic [15:0]          chan_enable,
  input  logic                 flush,
  output logic                 count_dropped,
  output logic                 count_discarded,

  // lane buffers
  output logic                 buf_we,
  output logic [0:0]           buf_lane,
  output logic [6:0]           buf_addr,
  output logic [127:0]         buf_data,

  // sequencer
  output logic                 commit_valid,
  output logic [SLOT_BITS-1:0] commit_slot,
  output logic [3:0]           commit_chan,
  output logic [12:0]          commit_carrier,
  output logic [7:0]           commit_symbol,
  output logic                 commit_run_start,
  output logic                 commit_run_last,
  output logic                 flush_mark,
  input  logic                 slot_free,

  // weight store
  output logic                 run_push,
  output logic [3:0]           run_chan,
  output logic [5:0]           run_group
);

  localparam int SLOTS = 16 * LANES;
  localparam int BEAT_BITS = $clog2(8 / LANES);
  localparam logic [12:0] LAST_CARRIER = 13'd5616;

  // Group by reciprocal: g = (k x 8963) / 2^20 is exact for every 13-bit k,
  // and k is the last carrier of its group exactly when the 20 bits below the
  // point are at least 2^20 - 8963.
  localparam logic [13:0] GROUP_RECIPROCAL = 14'd8963;
  localparam logic [19:0] GROUP_LAST_FRACTION = 20'(2 ** 20 - 8963);
  localparam logic [6:0] LAST_GROUP = 7'd47;

  // capture registers, nothing between them and the pins
  logic         capture_valid;
  logic [127:0] capture_data;
  logic [3:0]   capture_chan;
  logic [12:0]  capture_carrier;
  logic [7:0]   capture_symbol;
  logic         ready_seen;

  always_ff @(posedge clk) begin
    capture_valid <= fft_valid;
    capture_data <= fft_data;
    capture_chan <= fft_chan;
    capture_carrier <= fft_carrier;
    capture_symbol <= fft_symbol;
  end

  // Stage 1: beat count and tag check
  logic        take;
  logic        open;
  logic [2:0]  open_count;
  logic [3:0]  open_chan;
  logic [12:0] open_carrier;
  logic [7:0]  open_symbol;
  logic        same_carrier;
  logic [2:0]  beat;
  logic [26:0] group_product;

  assign take = capture_valid && ready_seen;
  assign same_carrier = open && capture_chan == open_chan && capture_carrier == open_carrier
                     && capture_symbol == open_symbol;
  assign beat = same_carrier ? open_count : 3'd0;
  assign group_product = 27'(capture_carrier) * 27'(GROUP_RECIPROCAL);

  logic         beat_valid;
  logic [2:0]   beat_index;
  logic [127:0] beat_data;
  logic [3:0]   beat_chan;
  logic [12:0]  beat_carrier;
  logic [7:0]   beat_symbol;
  logic [6:0]   beat_group;
  logic [19:0]  beat_fraction;
  logic         beat_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      beat_valid <= 1'b0;
      count_dropped <= 1'b0;
    end else begin
      if (take) begin
        open <= beat != 3'd7;
      end
      beat_valid <= take;
      count_dropped <= take && open && !same_carrier;
    end
    if (take) begin
      open_count <= beat + 3'd1;
      open_chan <= capture_chan;
      open_carrier <= capture_carrier;
      open_symbol <= capture_symbol;
    end
    beat_index <= beat;
    beat_data <= capture_data;
    beat_chan <= capture_chan;
    beat_carrier <= capture_carrier;
    beat_symbol <= capture_symbol;
    beat_group <= group_product[26:20];
    beat_fraction <= group_product[19:0];
    beat_kept <= chan_enable[capture_chan] && capture_carrier <= LAST_CARRIER;
  end

  // Stage 2: buffer write, discard or commit, run marks
  logic                 last_beat;
  logic                 discard;
  logic                 commit;
  logic [5:0]           group;
  logic                 group_last;
  logic                 run_start;
  logic [SLOT_BITS-1:0] fill_slot;
  logic                 first;
  logic                 flush_pending;
  logic [3:0]           previous_chan;
  logic [7:0]           previous_symbol;
  logic [5:0]           previous_group;
  logic                 previous_last;

  assign last_beat = beat_valid && beat_index == 3'd7;
  assign discard = !beat_kept;
  assign commit = last_beat && !discard;
  assign group = beat_group > LAST_GROUP ? 6'(LAST_GROUP) : beat_group[5:0];
  assign group_last = beat_carrier == LAST_CARRIER
                   || (beat_group < LAST_GROUP && beat_fraction >= GROUP_LAST_FRACTION);
  assign run_start = first || flush_pending || previous_last || beat_chan != previous_chan
                  || beat_symbol != previous_symbol || group != previous_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_we <= 1'b0;
      commit_valid <= 1'b0;
      run_push <= 1'b0;
      count_discarded <= 1'b0;
      flush_mark <= 1'b0;
      fill_slot <= '0;
      first <= 1'b1;
      flush_pending <= 1'b0;
    end else begin
      buf_we <= beat_valid;
      commit_valid <= commit;
      run_push <= commit && run_start;
      count_discarded <= last_beat && discard;
      flush_mark <= flush;
      if (commit) begin
        fill_slot <= fill_slot + SLOT_BITS'(1);
        first <= 1'b0;
      end
      // A flush in the cycle of a commit comes after that carrier.
      flush_pending <= flush || (flush_pending && !commit);
    end
    if (commit) begin
      previous_chan <= beat_chan;
      previous_symbol <= beat_symbol;
      previous_group <= group;
      previous_last <= group_last;
    end
    buf_lane <= LANES == 2 ? beat_index[2] : 1'b0;
    buf_addr <= {fill_slot, beat_index[BEAT_BITS-1:0]};
    buf_data <= beat_data;
    commit_slot <= fill_slot;
    commit_chan <= beat_chan;
    commit_carrier <= beat_carrier;
    commit_symbol <= beat_symbol;
    commit_run_start <= run_start;
    commit_run_last <= group_last;
    run_chan <= beat_chan;
    run_group <= group;
  end

  // Free slots, the filling one included. At most one commit can be on its
  // way between the ready register and the buffer write, so a free count of
  // two leaves a slot for every beat taken.
  // The ready register drives the pin alone, and a twin keeps the value for
  // the stage, because the port leaves the flop only a third of the cycle.
  // Both stay low while the reset is asserted or due within two edges
  // (rst_soon), so the pin is already low at the edge at which the reset
  // takes effect and no beat is transferred at an edge in reset.
  logic [SLOT_BITS:0] free;
  logic [SLOT_BITS:0] free_next;
  logic               ready_twin;

  assign free_next = free - (SLOT_BITS+1)'(commit) + (SLOT_BITS+1)'(slot_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= (SLOT_BITS+1)'(SLOTS);
      fft_ready <= 1'b0;
      ready_twin <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      free <= free_next;
      fft_ready <= free_next >= (SLOT_BITS+1)'(2) && !rst_soon;
      ready_twin <= free_next >= (SLOT_BITS+1)'(2) && !rst_soon;
      ready_seen <= ready_twin;
    end
  end

  // no beat transferred in reset
  // Both are unknown at the first edges of a power-on reset in four-state
  // simulation, so only a known high of both fails.
  always_ff @(posedge clk) begin
    assert (rst !== 1'b1 || fft_ready !== 1'b1)
      else $error("fft_ready high while the core is in reset");
  end

endmodule
