// Partial-product rows of a 16x16 signed multiply from its Booth digits
module dcmb_booth_rows #(
  parameter int WIDTH = 38
) (
  input  logic [15:0]           multiplicand,
  input  logic [7:0]            negative,
  input  logic [7:0]            single,
  input  logic [7:0]            double,
  output logic [8:0][WIDTH-1:0] rows
);

  // Each row keeps 17 bits with its sign bit inverted, which adds 2^16 to the
  // row. Row 8 takes back the sum of those offsets and carries the +1 of every
  // negated row, so no row needs sign extension.
  localparam logic [63:0] SIGN_OFFSETS = 64'h5555_0000;
  localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(~SIGN_OFFSETS + 64'd1);

  logic [16:0] selected;
  logic [16:0] flipped;

  always_comb begin
    rows[8] = CORRECTION;
    for (int digit = 0; digit < 8; digit++) begin
      if (single[digit]) begin
        selected = {multiplicand[15], multiplicand};
      end else if (double[digit]) begin
        selected = {multiplicand, 1'b0};
      end else begin
        selected = '0;
      end
      flipped = selected ^ {17{negative[digit]}};
      rows[digit] = WIDTH'({~flipped[16], flipped[15:0]}) << (2 * digit);
      rows[8][2*digit] = negative[digit];
    end
  end

endmodule
