// The two-port buffer wrapper driven with a read and a write of different
// addresses in one cycle, then of one address, so that its same-address
// assertion is seen to fail on the second cycle and only there. Run by
// make bench-selftest, which expects the assertion's message for address 5
// alone.
module tp_ram_collision_tb;
  logic        clk = 1'b0;
  logic        read_enable = 1'b0;
  logic        write_enable = 1'b0;
  logic [6:0]  read_address = '0;
  logic [6:0]  write_address = '0;
  logic [63:0] read_data;
  logic [63:0] write_data = '0;

  always #0.5 clk = !clk;

  dcmb_tp_ram dut (
    .clk           (clk),
    .test_enable   (1'b0),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  initial begin
    @(negedge clk);
    read_enable = 1'b1;
    write_enable = 1'b1;
    read_address = 7'd3;
    write_address = 7'd4;
    write_data = 64'h0123_4567_89AB_CDEF;
    @(negedge clk);
    $display("tp_ram_collision_tb: read 3 and write 4 offered");
    read_address = 7'd5;
    write_address = 7'd5;
    @(negedge clk);
    $display("tp_ram_collision_tb: read 5 and write 5 offered");
    read_enable = 1'b0;
    write_enable = 1'b0;
    repeat (2) @(negedge clk);
    $display("tp_ram_collision_tb: done");
    $finish;
  end
endmodule
