// Booth rows and carry-save reduction against the integer product
module multiply_tb;

  localparam int WIDTH = 38;

  logic [15:0] multiplicand;
  logic [15:0] multiplier;
  logic [7:0] negative;
  logic [7:0] single;
  logic [7:0] double;
  logic [8:0][WIDTH-1:0] rows;
  logic [1:0][WIDTH-1:0] reduced;
  logic [WIDTH-1:0] product;
  logic [WIDTH-1:0] expected;
  int errors;

  dcmb_booth_encode u_encode (
    .value    (multiplier),
    .negative (negative),
    .single   (single),
    .double   (double)
  );

  dcmb_booth_rows #(.WIDTH(WIDTH)) u_rows (
    .multiplicand (multiplicand),
    .negative     (negative),
    .single       (single),
    .double       (double),
    .rows         (rows)
  );

  dcmb_compressor #(.WIDTH(WIDTH), .INPUTS(9), .OUTPUTS(2)) u_reduce (
    .rows_in  (rows),
    .rows_out (reduced)
  );

  assign product = reduced[0] + reduced[1];

  task automatic check(input logic [15:0] a, input logic [15:0] b);
    multiplicand = a;
    multiplier = b;
    #1;
    expected = WIDTH'($signed(a) * $signed(b));
    if (product !== expected) begin
      errors++;
      if (errors < 10) $display("mismatch %0d * %0d: %h, expected %h", $signed(a), $signed(b), product, expected);
    end
  endtask

  initial begin
    errors = 0;
    check(16'h8000, 16'h8000);
    check(16'h7FFF, 16'h8000);
    check(16'h8000, 16'h7FFF);
    check(16'hFFFF, 16'hFFFF);
    check(16'h0000, 16'h8000);
    for (int trial = 0; trial < 200000; trial++) begin
      check(16'($urandom), 16'($urandom));
    end
    if (errors == 0) begin
      $display("multiply_tb: 200005 products match");
    end else begin
      $display("multiply_tb: %0d mismatches", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
