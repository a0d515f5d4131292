// Two-flop reset synchronizer with a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // The pin is asynchronous to clk, so these two flops have no reset of
  // their own. Scan drives the reset straight from the pin.
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_in_n};
  end

  assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
