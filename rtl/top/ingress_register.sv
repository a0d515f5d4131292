// Ingress pin register of one pseudo-channel.
module ingress_register (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_valid,
  input  logic [287:0] pin_codeword,
  input  logic [1:0]   pin_severity,
  input  logic [7:0]   pin_tag,
  output logic         out_valid,
  output logic [287:0] out_codeword,
  output logic [1:0]   out_severity,
  output logic [7:0]   out_tag
);

  // The valid flop stays outside the payload's clock gate. Gated with the
  // payload, it would hold a 1 through an idle cycle and repeat the last tag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pin_valid;
    end
  end

  // The payload loads every cycle, since the valid pin is its only enable and
  // an input port must not reach a clock-gate enable. The partition reads it
  // only beside out_valid.
  always_ff @(posedge clk) begin
    out_codeword <= pin_codeword;
    out_severity <= pin_severity;
    out_tag <= pin_tag;
  end

endmodule
