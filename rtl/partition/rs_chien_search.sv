// Chien search over the 36 symbol positions (decoder cycles 4 and 5).
// For two errors symbol j is a root when det*X^2 + det*Lambda1*X +
// det*Lambda2 = 0 at X = alpha^(35-j), and for one error when S0*X + S1 = 0.
// Each test is a constant matrix over the 24 coefficient bits and an 8-bit
// zero check, registered as the root mask in cycle 4. Cycle 5 encodes the
// lowest and highest root, looks up the locator of the lowest one and counts
// the roots, saturating at 2 because neither polynomial can have more.
module rs_chien_search
  import gf256_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_determinant,
  input  logic [7:0] in_lambda1_scaled,
  input  logic [7:0] in_lambda2_scaled,
  input  logic [7:0] in_s0,
  input  logic [7:0] in_s1,
  input  logic       in_determinant_zero,
  output logic [1:0] out_root_count,
  output logic [5:0] out_position_low,
  output logic [5:0] out_position_high,
  output logic [7:0] out_locator_low
);

  // Cycle 4: root test

  logic [23:0] coefficients;
  logic [CODE_SYMBOLS-1:0] root;

  // With det = 0 the X^2 coefficient is already zero, so only the lower two
  // coefficients switch to the single-error polynomial.
  assign coefficients[23:16] = in_determinant;
  assign coefficients[15:8] = in_determinant_zero ? in_s0 : in_lambda1_scaled;
  assign coefficients[7:0] = in_determinant_zero ? in_s1 : in_lambda2_scaled;

  always_comb begin
    logic [7:0] value;
    for (int j = 0; j < CODE_SYMBOLS; j++) begin
      for (int r = 0; r < 8; r++) begin
        value[r] = ^(coefficients & ROOT_TEST_ROWS[24*(8*j + r) +: 24]);
      end
      root[j] = value == 8'h00;
    end
  end

  logic                    mask_valid;
  logic [CODE_SYMBOLS-1:0] root_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      root_mask <= root;
    end
  end

  // Cycle 5: lowest and highest root, root count

  logic [CODE_SYMBOLS-1:0] first_root;
  logic [CODE_SYMBOLS-1:0] last_root;
  logic [5:0] position_low;
  logic [5:0] position_high;
  logic [7:0] locator_low;
  logic [1:0] root_count;

  always_comb begin
    logic [CODE_SYMBOLS-1:0] below;
    logic [CODE_SYMBOLS-1:0] above;
    for (int j = 0; j < CODE_SYMBOLS; j++) begin
      below = (CODE_SYMBOLS'(1) << j) - CODE_SYMBOLS'(1);
      above = ~below & ~(CODE_SYMBOLS'(1) << j);
      first_root[j] = root_mask[j] & ~|(root_mask & below);
      last_root[j] = root_mask[j] & ~|(root_mask & above);
    end
  end

  always_comb begin
    logic [CODE_SYMBOLS-1:0] index_bit;
    for (int b = 0; b < 6; b++) begin
      for (int j = 0; j < CODE_SYMBOLS; j++) begin
        index_bit[j] = j[b];
      end
      position_low[b] = |(first_root & index_bit);
      position_high[b] = |(last_root & index_bit);
    end
  end

  always_comb begin
    logic [CODE_SYMBOLS-1:0] locator_bit;
    for (int r = 0; r < 8; r++) begin
      for (int j = 0; j < CODE_SYMBOLS; j++) begin
        locator_bit[j] = GF_LOCATOR_TABLE[8*j + r];
      end
      locator_low[r] = |(first_root & locator_bit);
    end
  end

  assign root_count[1] = |(root_mask & ~first_root);
  assign root_count[0] = |root_mask & ~root_count[1];

  always_ff @(posedge clk) begin
    if (mask_valid) begin
      out_root_count <= root_count;
      out_position_low <= position_low;
      out_position_high <= position_high;
      out_locator_low <= locator_low;
    end
  end

endmodule
