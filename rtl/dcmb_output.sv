// Output FIFO and demapper port at the east edge.
// Carriers from the slicer wait in an eight-entry FIFO. The head moves into
// the port registers whenever they are empty or being taken, and each entry
// that leaves the FIFO returns one credit to the sequencer.
module dcmb_output (
  input  logic        clk,
  input  logic        rst,

  // from the slicer
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic [7:0]  push_exp,
  input  logic [3:0]  push_chan,
  input  logic [12:0] push_carrier,
  input  logic [7:0]  push_symbol,
  input  logic [1:0]  push_class,
  output logic        credit,
  output logic        count_delivered,

  // demapper port
  output logic        dm_valid,
  input  logic        dm_ready,
  output logic [31:0] dm_data,
  output logic [7:0]  dm_exp,
  output logic [3:0]  dm_chan,
  output logic [12:0] dm_carrier,
  output logic [7:0]  dm_symbol,
  output logic [1:0]  dm_class
);

  typedef struct packed {
    logic [31:0] data;
    logic [7:0]  exponent;
    logic [3:0]  chan;
    logic [12:0] carrier;
    logic [7:0]  symbol;
    logic [1:0]  carrier_class;
  } entry_t;

  entry_t     entries [8];
  logic       valid_twin;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] read_next;
  logic [7:0] filled;
  logic [7:0] filled_kept;
  logic [7:0] filled_popped;
  logic       pop;

  // dm_ready arrives late in the cycle, so it only selects between states
  // prepared without it. The fill level is a thermometer for that reason,
  // and the valid pin has its own register while a twin serves the logic.
  assign pop = filled[0] && (!valid_twin || dm_ready);
  assign read_next = read_pointer + 3'd1;
  assign filled_kept = push ? {filled[6:0], 1'b1} : filled;
  assign filled_popped = push ? filled : {1'b0, filled[7:1]};

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= '{
        data: push_data,
        exponent: push_exp,
        chan: push_chan,
        carrier: push_carrier,
        symbol: push_symbol,
        carrier_class: push_class
      };
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      filled <= '0;
      credit <= 1'b0;
      count_delivered <= 1'b0;
      dm_valid <= 1'b0;
      valid_twin <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= pop ? read_next : read_pointer;
      filled <= pop ? filled_popped : filled_kept;
      credit <= pop;
      count_delivered <= valid_twin && dm_ready;
      if (pop) begin
        dm_valid <= 1'b1;
        valid_twin <= 1'b1;
      end else if (dm_ready) begin
        dm_valid <= 1'b0;
        valid_twin <= 1'b0;
      end
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (pop) begin
      {dm_data, dm_exp, dm_chan, dm_carrier, dm_symbol, dm_class} <= entries[read_pointer];
    end
  end

endmodule
