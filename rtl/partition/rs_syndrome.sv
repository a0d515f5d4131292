// Syndromes S0..S3 of one RS(36,32) codeword (decoder cycle 2).
// Every syndrome bit is the parity of a fixed subset of the 288 codeword
// bits, so each one is a single balanced XOR tree over a constant mask. The
// check bytes end here and only the 256 data bits ride on.
module rs_syndrome
  import gf256_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_valid,
  input  logic [287:0]              in_codeword,
  input  logic [1:0]                in_severity,
  input  logic [7:0]                in_tag,
  input  logic [1:0]                in_mode,
  output logic                      out_valid,
  output logic [SYNDROMES-1:0][7:0] out_syndrome,
  output logic [255:0]              out_data,
  output logic [1:0]                out_severity,
  output logic [7:0]                out_tag,
  output logic [1:0]                out_mode
);

  logic [8*SYNDROMES-1:0] syndrome_bits;

  always_comb begin
    for (int row = 0; row < 8 * SYNDROMES; row++) begin
      syndrome_bits[row] = ^(in_codeword & SYNDROME_ROWS[8*CODE_SYMBOLS*row +: 8*CODE_SYMBOLS]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_syndrome <= syndrome_bits;
      out_data <= in_codeword[255:0];
      out_severity <= in_severity;
      out_tag <= in_tag;
      out_mode <= in_mode;
    end
  end

endmodule
