// Chien search over the 36 symbol positions (decoder cycle 5).
// Symbol j is a root when x2*X^2 + x1*X + x0 = 0 at X = alpha^(35-j); each
// test is a constant matrix over the 24 coefficient bits and an 8-bit zero
// check. The lowest and highest roots are encoded, and the root count
// saturates at 2 because neither polynomial can have more roots. The Forney
// factors U = S0/Lambda1 and V = S1/Lambda1 + S0 are formed here in parallel.
module rs_chien_search
  import gf256_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [7:0]   in_locator_x2,
  input  logic [7:0]   in_locator_x1,
  input  logic [7:0]   in_locator_x0,
  input  logic [7:0]   in_lambda1_inverse,
  input  logic [7:0]   in_scaled_s0,
  input  logic [7:0]   in_scaled_s1,
  input  logic [7:0]   in_s0,
  input  logic [1:0]   in_expected,
  input  logic [255:0] in_data,
  input  logic [1:0]   in_severity,
  input  logic [7:0]   in_tag,
  input  logic [1:0]   in_mode,
  output logic         out_valid,
  output logic [1:0]   out_root_count,
  output logic [5:0]   out_position_low,
  output logic [5:0]   out_position_high,
  output logic [7:0]   out_forney_slope,
  output logic [7:0]   out_forney_offset,
  output logic [7:0]   out_s0,
  output logic [1:0]   out_expected,
  output logic [255:0] out_data,
  output logic [1:0]   out_severity,
  output logic [7:0]   out_tag,
  output logic [1:0]   out_mode
);

  // Root test

  logic [23:0] coefficients;
  logic [CODE_SYMBOLS-1:0] root;

  assign coefficients = {in_locator_x2, in_locator_x1, in_locator_x0};

  always_comb begin
    logic [7:0] value;
    for (int symbol = 0; symbol < CODE_SYMBOLS; symbol++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        value[bit_index] = ^(coefficients & ROOT_TEST_ROWS[symbol][bit_index]);
      end
      root[symbol] = ~|value;
    end
  end

  // Lowest and highest root

  logic [CODE_SYMBOLS-1:0] first_root;
  logic [CODE_SYMBOLS-1:0] last_root;
  logic [5:0] position_low;
  logic [5:0] position_high;
  logic [1:0] root_count;

  always_comb begin
    logic [CODE_SYMBOLS-1:0] below;
    logic [CODE_SYMBOLS-1:0] above;
    for (int symbol = 0; symbol < CODE_SYMBOLS; symbol++) begin
      below = (CODE_SYMBOLS'(1) << symbol) - CODE_SYMBOLS'(1);
      above = ~below & ~(CODE_SYMBOLS'(1) << symbol);
      first_root[symbol] = root[symbol] & ~|(root & below);
      last_root[symbol] = root[symbol] & ~|(root & above);
    end
  end

  always_comb begin
    logic [CODE_SYMBOLS-1:0] index_bit;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int symbol = 0; symbol < CODE_SYMBOLS; symbol++) begin
        index_bit[symbol] = symbol[bit_index];
      end
      position_low[bit_index] = |(first_root & index_bit);
      position_high[bit_index] = |(last_root & index_bit);
    end
  end

  assign root_count[1] = |(root & ~first_root);
  assign root_count[0] = |root & ~root_count[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_root_count <= root_count;
      out_position_low <= position_low;
      out_position_high <= position_high;
      out_forney_slope <= gf_mul(in_scaled_s0, in_lambda1_inverse);
      out_forney_offset <= gf_mul(in_scaled_s1, in_lambda1_inverse) ^ in_s0;
      out_s0 <= in_s0;
      out_expected <= in_expected;
      out_data <= in_data;
      out_severity <= in_severity;
      out_tag <= in_tag;
      out_mode <= in_mode;
    end
  end

endmodule
