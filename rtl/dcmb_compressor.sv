// Carry-save reduction of rows by levels of 3:2 counters
module dcmb_compressor #(
  parameter int WIDTH = 38,
  parameter int INPUTS = 18,
  parameter int OUTPUTS = 2
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows_out
);

  function automatic int rows_after(int levels);
    int count;
    count = INPUTS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_needed();
    int count;
    int levels;
    count = INPUTS;
    levels = 0;
    while (count > OUTPUTS) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed();
  localparam int FINAL = rows_after(LEVELS);

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [COUNT-1:0][WIDTH-1:0] rows;

    if (level == 0) begin : g_input
      assign rows = rows_in;
    end else begin : g_reduce
      localparam int ABOVE = rows_after(level - 1);
      localparam int GROUPS = ABOVE / 3;

      // three rows in, sum and shifted carry out
      for (genvar group = 0; group < GROUPS; group++) begin : g_counter
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = g_level[level-1].rows[3*group];
        assign b = g_level[level-1].rows[3*group+1];
        assign c = g_level[level-1].rows[3*group+2];
        assign rows[2*group] = a ^ b ^ c;
        assign rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      // leftover rows pass to the next level
      for (genvar row = 3 * GROUPS; row < ABOVE; row++) begin : g_pass
        assign rows[row-GROUPS] = g_level[level-1].rows[row];
      end
    end
  end

  for (genvar row = 0; row < OUTPUTS; row++) begin : g_out
    if (row < FINAL) begin : g_row
      assign rows_out[row] = g_level[LEVELS].rows[row];
    end else begin : g_zero
      assign rows_out[row] = '0;
    end
  end

endmodule
