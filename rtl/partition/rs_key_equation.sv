// Peterson's solution of the key equation for t = 2 (decoder cycles 3 and 4).
// We never normalize the locator. Cycle 3 forms the determinant
// det = S1^2 + S0*S2 and the scaled coefficients det*Lambda1 = S1*S2 + S0*S3
// and det*Lambda2 = S2^2 + S1*S3. Cycle 4 picks the polynomial that the Chien
// search tests (det*X^2 + det*Lambda1*X + det*Lambda2 for two errors,
// S0*X + S1 for one) and inverts det*Lambda1, the only division that the
// error values need.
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
  output logic                      out_valid,
  output logic [7:0]                out_locator_x2,
  output logic [7:0]                out_locator_x1,
  output logic [7:0]                out_locator_x0,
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

  // Cycle 3: determinant and scaled coefficients

  logic [7:0] s0;
  logic [7:0] s1;
  logic [7:0] s2;
  logic [7:0] s3;
  logic [7:0] determinant;
  logic [7:0] lambda1_scaled;
  logic [7:0] lambda2_scaled;

  assign s0 = in_syndrome[0];
  assign s1 = in_syndrome[1];
  assign s2 = in_syndrome[2];
  assign s3 = in_syndrome[3];

  assign determinant = gf_square(s1) ^ gf_mul(s0, s2);
  assign lambda1_scaled = gf_mul(s1, s2) ^ gf_mul(s0, s3);
  assign lambda2_scaled = gf_square(s2) ^ gf_mul(s1, s3);

  logic       p_valid;
  logic [7:0] p_determinant;
  logic [7:0] p_lambda1_scaled;
  logic [7:0] p_lambda2_scaled;
  logic [7:0] p_s0;
  logic [7:0] p_s1;
  logic       p_syndrome_zero;
  logic       p_determinant_zero;
  logic       p_s0_zero;
  logic       p_s1_zero;
  logic [255:0] p_data;
  logic [1:0] p_severity;
  logic [7:0] p_tag;
  logic [1:0] p_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      p_determinant <= determinant;
      p_lambda1_scaled <= lambda1_scaled;
      p_lambda2_scaled <= lambda2_scaled;
      p_s0 <= s0;
      p_s1 <= s1;
      p_syndrome_zero <= ~|in_syndrome;
      p_determinant_zero <= ~|determinant;
      p_s0_zero <= ~|s0;
      p_s1_zero <= ~|s1;
      p_data <= in_data;
      p_severity <= in_severity;
      p_tag <= in_tag;
      p_mode <= in_mode;
    end
  end

  // Cycle 4: error count expected, Chien polynomial, inverse

  logic [1:0] expected;

  always_comb begin
    if (p_syndrome_zero) begin
      expected = 2'd0;
    end else if (!p_determinant_zero) begin
      expected = 2'd2;
    end else if (!p_s0_zero && !p_s1_zero && p_lambda2_scaled == 8'h00) begin
      expected = 2'd1;
    end else begin
      expected = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= p_valid;
    end
  end

  // With det = 0 the X^2 coefficient is already zero, so only the lower two
  // coefficients switch to the single-error polynomial.
  always_ff @(posedge clk) begin
    if (p_valid) begin
      out_locator_x2 <= p_determinant;
      out_locator_x1 <= p_determinant_zero ? p_s0 : p_lambda1_scaled;
      out_locator_x0 <= p_determinant_zero ? p_s1 : p_lambda2_scaled;
      out_lambda1_inverse <= gf_inv(p_lambda1_scaled);
      out_scaled_s0 <= gf_mul(p_s0, p_determinant);
      out_scaled_s1 <= gf_mul(p_s1, p_determinant);
      out_s0 <= p_s0;
      out_expected <= expected;
      out_data <= p_data;
      out_severity <= p_severity;
      out_tag <= p_tag;
      out_mode <= p_mode;
    end
  end

endmodule
