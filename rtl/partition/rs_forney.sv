// Error values and final verdict (decoder cycle 6).
// For two errors the value at locator X is U*X + V, which is
// (S1 + S0*X2)/(X1 + X2) at X1, and the other value is that plus S0. For one
// error U is zero and V is S0. A root count that differs from the expected
// error count makes the codeword uncorrectable. Unused positions and values
// are cleared here.
module rs_forney
  import gf256_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [1:0]   in_root_count,
  input  logic [5:0]   in_position_low,
  input  logic [5:0]   in_position_high,
  input  logic [7:0]   in_forney_slope,
  input  logic [7:0]   in_forney_offset,
  input  logic [7:0]   in_s0,
  input  logic [1:0]   in_expected,
  input  logic [255:0] in_data,
  input  logic [1:0]   in_severity,
  input  logic [7:0]   in_tag,
  input  logic [1:0]   in_mode,
  output logic         out_valid,
  output logic [1:0]   out_verdict,
  output logic [5:0]   out_position0,
  output logic [5:0]   out_position1,
  output logic [7:0]   out_value0,
  output logic [7:0]   out_value1,
  output logic [255:0] out_data,
  output logic [1:0]   out_severity,
  output logic [7:0]   out_tag,
  output logic [1:0]   out_mode
);

  logic [1:0] verdict;
  logic       one_error;
  logic       two_errors;
  logic [7:0] value_low;
  logic [7:0] value_high;

  always_comb begin
    verdict = in_expected;
    if ((in_expected == 2'd1 || in_expected == 2'd2) && in_root_count != in_expected) begin
      verdict = 2'd3;
    end
  end

  assign one_error = verdict == 2'd1;
  assign two_errors = verdict == 2'd2;

  assign value_low = gf_mul(in_forney_slope, LOCATOR_ROWS[in_position_low]) ^ in_forney_offset;
  assign value_high = value_low ^ in_s0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_verdict <= verdict;
      out_position0 <= (one_error || two_errors) ? in_position_low : 6'd0;
      out_position1 <= two_errors ? in_position_high : 6'd0;
      out_value0 <= (one_error || two_errors) ? value_low : 8'h00;
      out_value1 <= two_errors ? value_high : 8'h00;
      out_data <= in_data;
      out_severity <= in_severity;
      out_tag <= in_tag;
      out_mode <= in_mode;
    end
  end

endmodule
