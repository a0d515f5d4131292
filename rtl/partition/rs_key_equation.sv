// Peterson's solution of the key equation for t = 2 (decoder cycles 3 and 4).
// We never normalize the locator. Cycle 3 forms det = S1^2 + S0*S2 and the
// scaled coefficients det*Lambda1 = S1*S2 + S0*S3 and det*Lambda2 =
// S2^2 + S1*S3, which the Chien search takes straight from the cycle 3
// register, and decides how many errors to expect. Cycle 4 inverts
// det*Lambda1, the only division that the error values need.
module rs_key_equation
  import gf256_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_valid,
  input  logic [SYNDROMES-1:0][7:0] in_syndrome,
  input  logic [255:0]              in_data,
  input  logic [1:0]                in_severity,
  input  logic [7:0]                in_tag,
  input  logic [1:0]                in_mode,
  output logic                      locator_valid,
  output logic [7:0]                locator_determinant,
  output logic [7:0]                locator_lambda1_scaled,
  output logic [7:0]                locator_lambda2_scaled,
  output logic [7:0]                locator_s0,
  output logic [7:0]                locator_s1,
  output logic                      locator_determinant_zero,
  output logic                      out_valid,
  output logic [7:0]                out_lambda1_inverse,
  output logic [7:0]                out_scaled_s0,
  output logic [7:0]                out_scaled_s1,
  output logic [7:0]                out_s0,
  output logic [1:0]                out_expected,
  output logic [255:0]              out_data,
  output logic [1:0]                out_severity,
  output logic [7:0]                out_tag,
  output logic [1:0]                out_mode
);

  // Cycle 3: determinant, scaled coefficients, expected error count

  logic [7:0] s0;
  logic [7:0] s1;
  logic [7:0] s2;
  logic [7:0] s3;
  logic [7:0] determinant;
  logic [7:0] lambda1_scaled;
  logic [7:0] lambda2_scaled;
  logic [1:0] expected;

  assign s0 = in_syndrome[0];
  assign s1 = in_syndrome[1];
  assign s2 = in_syndrome[2];
  assign s3 = in_syndrome[3];

  assign determinant = gf_square(s1) ^ gf_mul(s0, s2);
  assign lambda1_scaled = gf_mul(s1, s2) ^ gf_mul(s0, s3);
  assign lambda2_scaled = gf_square(s2) ^ gf_mul(s1, s3);

  // The single-error test S2^2 = S1*S3 is det*Lambda2 = 0
  always_comb begin
    if (in_syndrome == '0) begin
      expected = 2'd0;
    end else if (determinant != 8'h00) begin
      expected = 2'd2;
    end else if (s0 != 8'h00 && s1 != 8'h00 && lambda2_scaled == 8'h00) begin
      expected = 2'd1;
    end else begin
      expected = 2'd3;
    end
  end

  logic [1:0]   cycle3_expected;
  logic [255:0] cycle3_data;
  logic [1:0]   cycle3_severity;
  logic [7:0]   cycle3_tag;
  logic [1:0]   cycle3_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locator_valid <= 1'b0;
    end else begin
      locator_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      locator_determinant <= determinant;
      locator_lambda1_scaled <= lambda1_scaled;
      locator_lambda2_scaled <= lambda2_scaled;
      locator_s0 <= s0;
      locator_s1 <= s1;
      locator_determinant_zero <= determinant == 8'h00;
      cycle3_expected <= expected;
      cycle3_data <= in_data;
      cycle3_severity <= in_severity;
      cycle3_tag <= in_tag;
      cycle3_mode <= in_mode;
    end
  end

  // Cycle 4: inverse and det-scaled syndromes for the error values

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= locator_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (locator_valid) begin
      out_lambda1_inverse <= gf_inv(locator_lambda1_scaled);
      out_scaled_s0 <= gf_mul(locator_s0, locator_determinant);
      out_scaled_s1 <= gf_mul(locator_s1, locator_determinant);
      out_s0 <= locator_s0;
      out_expected <= cycle3_expected;
      out_data <= cycle3_data;
      out_severity <= cycle3_severity;
      out_tag <= cycle3_tag;
      out_mode <= cycle3_mode;
    end
  end

endmodule
