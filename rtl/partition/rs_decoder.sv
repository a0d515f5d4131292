// RS(36,32) decoder of one pseudo-channel, six register stages from the
// partition input register to the completion bank's write pins.
module rs_decoder
  import gf256_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [287:0] in_codeword,
  input  logic [1:0]   in_severity,
  input  logic [7:0]   in_tag,
  input  logic [1:0]   in_mode,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [7:0]   out_tag,
  output logic [1:0]   out_status,
  output logic [1:0]   out_severity,
  output logic [1:0]   out_mode,
  output logic [1:0]   out_verdict,
  output logic [5:0]   out_position0,
  output logic [5:0]   out_position1,
  output logic [7:0]   out_value0,
  output logic [7:0]   out_value1,
  output logic [1:0]   out_symbols_corrected
);

  // Cycle 2

  logic                      syndrome_valid;
  logic [SYNDROMES-1:0][7:0] syndrome;
  logic [255:0]              syndrome_data;
  logic [1:0]                syndrome_severity;
  logic [7:0]                syndrome_tag;
  logic [1:0]                syndrome_mode;

  rs_syndrome u_syndrome (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_codeword  (in_codeword),
    .in_severity  (in_severity),
    .in_tag       (in_tag),
    .in_mode      (in_mode),
    .out_valid    (syndrome_valid),
    .out_syndrome (syndrome),
    .out_data     (syndrome_data),
    .out_severity (syndrome_severity),
    .out_tag      (syndrome_tag),
    .out_mode     (syndrome_mode)
  );

  // Cycles 3 and 4

  logic         locator_valid;
  logic [7:0]   locator_determinant;
  logic [7:0]   locator_lambda1_scaled;
  logic [7:0]   locator_lambda2_scaled;
  logic [7:0]   locator_s0;
  logic [7:0]   locator_s1;
  logic         locator_determinant_zero;
  logic         key_valid;
  logic [7:0]   key_lambda1_inverse;
  logic [7:0]   key_scaled_s0;
  logic [7:0]   key_scaled_s1;
  logic [7:0]   key_s0;
  logic [1:0]   key_expected;
  logic [255:0] key_data;
  logic [1:0]   key_severity;
  logic [7:0]   key_tag;
  logic [1:0]   key_mode;

  rs_key_equation u_key_equation (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .in_valid                 (syndrome_valid),
    .in_syndrome              (syndrome),
    .in_data                  (syndrome_data),
    .in_severity              (syndrome_severity),
    .in_tag                   (syndrome_tag),
    .in_mode                  (syndrome_mode),
    .locator_valid            (locator_valid),
    .locator_determinant      (locator_determinant),
    .locator_lambda1_scaled   (locator_lambda1_scaled),
    .locator_lambda2_scaled   (locator_lambda2_scaled),
    .locator_s0               (locator_s0),
    .locator_s1               (locator_s1),
    .locator_determinant_zero (locator_determinant_zero),
    .out_valid                (key_valid),
    .out_lambda1_inverse      (key_lambda1_inverse),
    .out_scaled_s0            (key_scaled_s0),
    .out_scaled_s1            (key_scaled_s1),
    .out_s0                   (key_s0),
    .out_expected             (key_expected),
    .out_data                 (key_data),
    .out_severity             (key_severity),
    .out_tag                  (key_tag),
    .out_mode                 (key_mode)
  );

  // Cycles 4 and 5

  logic [1:0] root_count;
  logic [5:0] root_position_low;
  logic [5:0] root_position_high;
  logic [7:0] root_locator_low;

  rs_chien_search u_chien_search (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_valid            (locator_valid),
    .in_determinant      (locator_determinant),
    .in_lambda1_scaled   (locator_lambda1_scaled),
    .in_lambda2_scaled   (locator_lambda2_scaled),
    .in_s0               (locator_s0),
    .in_s1               (locator_s1),
    .in_determinant_zero (locator_determinant_zero),
    .out_root_count      (root_count),
    .out_position_low    (root_position_low),
    .out_position_high   (root_position_high),
    .out_locator_low     (root_locator_low)
  );

  // Cycles 5 and 6

  logic         forney_valid;
  logic [1:0]   forney_verdict;
  logic [5:0]   forney_position0;
  logic [5:0]   forney_position1;
  logic [7:0]   forney_value0;
  logic [7:0]   forney_value1;
  logic [255:0] forney_data;
  logic [1:0]   forney_severity;
  logic [7:0]   forney_tag;
  logic [1:0]   forney_mode;

  rs_forney u_forney (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (key_valid),
    .in_lambda1_inverse (key_lambda1_inverse),
    .in_scaled_s0       (key_scaled_s0),
    .in_scaled_s1       (key_scaled_s1),
    .in_s0              (key_s0),
    .in_expected        (key_expected),
    .in_data            (key_data),
    .in_severity        (key_severity),
    .in_tag             (key_tag),
    .in_mode            (key_mode),
    .root_count         (root_count),
    .root_position_low  (root_position_low),
    .root_position_high (root_position_high),
    .root_locator_low   (root_locator_low),
    .out_valid          (forney_valid),
    .out_verdict        (forney_verdict),
    .out_position0      (forney_position0),
    .out_position1      (forney_position1),
    .out_value0         (forney_value0),
    .out_value1         (forney_value1),
    .out_data           (forney_data),
    .out_severity       (forney_severity),
    .out_tag            (forney_tag),
    .out_mode           (forney_mode)
  );

  // Cycle 7

  rs_correct_merge u_correct_merge (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .in_valid              (forney_valid),
    .in_verdict            (forney_verdict),
    .in_position0          (forney_position0),
    .in_position1          (forney_position1),
    .in_value0             (forney_value0),
    .in_value1             (forney_value1),
    .in_data               (forney_data),
    .in_severity           (forney_severity),
    .in_tag                (forney_tag),
    .in_mode               (forney_mode),
    .out_valid             (out_valid),
    .out_data              (out_data),
    .out_tag               (out_tag),
    .out_status            (out_status),
    .out_severity          (out_severity),
    .out_mode              (out_mode),
    .out_verdict           (out_verdict),
    .out_position0         (out_position0),
    .out_position1         (out_position1),
    .out_value0            (out_value0),
    .out_value1            (out_value1),
    .out_symbols_corrected (out_symbols_corrected)
  );

endmodule
