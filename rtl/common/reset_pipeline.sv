// Reset pipeline register: a region's copy of the synchronized reset, one
// cycle later, used as a synchronous reset only.
module reset_pipeline (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Keep: every region's copy has the same input, and synthesis would
  // otherwise merge them back into one register driving the whole die.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

endmodule
