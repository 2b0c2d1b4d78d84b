// Radix-4 Booth digits of a 16-bit signed multiplier
module dcmb_booth_encode (
  input  logic [15:0] value,
  output logic [7:0]  negative,
  output logic [7:0]  single,
  output logic [7:0]  double
);

  logic [16:0] bits;

  assign bits = {value, 1'b0};

  // digit i looks at value bits 2i+1, 2i and 2i-1
  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      negative[digit] = bits[2*digit+2];
      single[digit] = bits[2*digit+1] ^ bits[2*digit];
      double[digit] = (bits[2*digit+2] & ~bits[2*digit+1] & ~bits[2*digit])
                    | (~bits[2*digit+2] & bits[2*digit+1] & bits[2*digit]);
    end
  end

endmodule
