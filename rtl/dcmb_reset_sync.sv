// Reset synchronizer and distribution pipeline
module dcmb_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_sync,
  output logic rst_soon
);

  logic meta;
  logic stable;
  logic [STAGES-1:0] pipe;

  // two-flop synchronizer on the pin
  always_ff @(posedge clk) begin
    meta <= rst_n_async;
    stable <= meta;
  end

  // distribution stages, active-high reset out
  always_ff @(posedge clk) begin
    pipe <= {pipe[STAGES-2:0], ~stable};
  end

  assign rst_sync = pipe[STAGES-1];

  // high while the reset is asserted or will be within the next STAGES
  // edges, so a handshake offered now can be withdrawn before the reset
  // takes effect
  assign rst_soon = ~stable || (|pipe);

endmodule
