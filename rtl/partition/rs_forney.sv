// Error values and final verdict (decoder cycles 5 and 6).
// For two errors the value at locator X is U*X + V with U = S0/Lambda1 and
// V = S1/Lambda1 + S0, which gives (S1 + S0*X2)/(X1 + X2) at X1, and the
// other value is that plus S0. Cycle 5 forms U and V as det*S0/(det*Lambda1)
// and det*S1/(det*Lambda1) + S0, so for one error, where det is zero, U is
// zero and V is S0. Cycle 6 evaluates U*X + V at the lowest root. A root
// count that differs from the expected error count makes the codeword
// uncorrectable, and unused positions and values are cleared.
module rs_forney
  import gf256_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [7:0]   in_lambda1_inverse,
  input  logic [7:0]   in_scaled_s0,
  input  logic [7:0]   in_scaled_s1,
  input  logic [7:0]   in_s0,
  input  logic [1:0]   in_expected,
  input  logic [255:0] in_data,
  input  logic [1:0]   in_severity,
  input  logic [7:0]   in_tag,
  input  logic [1:0]   in_mode,
  input  logic [1:0]   root_count,
  input  logic [5:0]   root_position_low,
  input  logic [5:0]   root_position_high,
  input  logic [7:0]   root_locator_low,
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

  // Cycle 5: slope and offset

  logic         cycle5_valid;
  logic [7:0]   slope;
  logic [7:0]   offset;
  logic [7:0]   cycle5_s0;
  logic [1:0]   cycle5_expected;
  logic [255:0] cycle5_data;
  logic [1:0]   cycle5_severity;
  logic [7:0]   cycle5_tag;
  logic [1:0]   cycle5_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle5_valid <= 1'b0;
    end else begin
      cycle5_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      slope <= gf_mul(in_scaled_s0, in_lambda1_inverse);
      offset <= gf_mul(in_scaled_s1, in_lambda1_inverse) ^ in_s0;
      cycle5_s0 <= in_s0;
      cycle5_expected <= in_expected;
      cycle5_data <= in_data;
      cycle5_severity <= in_severity;
      cycle5_tag <= in_tag;
      cycle5_mode <= in_mode;
    end
  end

  // Cycle 6: verdict and error values

  logic [1:0] verdict;
  logic       one_error;
  logic       two_errors;
  logic [7:0] value_low;
  logic [7:0] value_high;

  always_comb begin
    verdict = cycle5_expected;
    if ((cycle5_expected == 2'd1 || cycle5_expected == 2'd2) && root_count != cycle5_expected) begin
      verdict = 2'd3;
    end
  end

  assign one_error = verdict == 2'd1;
  assign two_errors = verdict == 2'd2;

  assign value_low = gf_mul(slope, root_locator_low) ^ offset;
  assign value_high = value_low ^ cycle5_s0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= cycle5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cycle5_valid) begin
      out_verdict <= verdict;
      out_position0 <= (one_error || two_errors) ? root_position_low : 6'd0;
      out_position1 <= two_errors ? root_position_high : 6'd0;
      out_value0 <= (one_error || two_errors) ? value_low : 8'h00;
      out_value1 <= two_errors ? value_high : 8'h00;
      out_data <= cycle5_data;
      out_severity <= cycle5_severity;
      out_tag <= cycle5_tag;
      out_mode <= cycle5_mode;
    end
  end

endmodule
