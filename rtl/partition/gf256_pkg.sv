// GF(2^8) arithmetic of the RS(36,32) code, field polynomial x^8+x^4+x^3+x^2+1
package gf256_pkg;

  localparam logic [7:0] GF_REDUCTION = 8'h1D;

  localparam int CODE_SYMBOLS = 36;
  localparam int DATA_SYMBOLS = 32;
  localparam int SYNDROMES = 4;

  // Multiply by alpha
  function automatic logic [7:0] gf_xtime(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? GF_REDUCTION : 8'h00);
  endfunction

  // alpha to a constant power, for elaboration only
  function automatic logic [7:0] gf_alpha_pow(input int exponent);
    logic [7:0] result;
    result = 8'h01;
    for (int k = 0; k < 255; k++) begin
      if (k < exponent % 255) begin
        result = gf_xtime(result);
      end
    end
    return result;
  endfunction

  // Linear map over GF(2), row r of the matrix in bits [8r+7:8r]
  function automatic logic [7:0] gf_linear(input logic [7:0] a, input logic [63:0] matrix);
    logic [7:0] result;
    for (int r = 0; r < 8; r++) begin
      result[r] = ^(a & matrix[8*r +: 8]);
    end
    return result;
  endfunction

  // Matrix of the multiplication by a constant
  function automatic logic [63:0] gf_const_matrix(input logic [7:0] factor);
    logic [63:0] matrix;
    logic [7:0] column;
    column = factor;
    for (int i = 0; i < 8; i++) begin
      for (int r = 0; r < 8; r++) begin
        matrix[8*r + i] = column[r];
      end
      column = gf_xtime(column);
    end
    return matrix;
  endfunction

  // Constant multiply, reduces to XOR trees when factor is an elaboration constant
  function automatic logic [7:0] gf_mul_const(input logic [7:0] a, input logic [7:0] factor);
    return gf_linear(a, gf_const_matrix(factor));
  endfunction

  function automatic logic [63:0] gf_square_matrix();
    logic [63:0] matrix;
    logic [7:0] column;
    for (int i = 0; i < 8; i++) begin
      column = gf_alpha_pow(2 * i);
      for (int r = 0; r < 8; r++) begin
        matrix[8*r + i] = column[r];
      end
    end
    return matrix;
  endfunction

  localparam logic [63:0] GF_SQUARE_MATRIX = gf_square_matrix();

  function automatic logic [7:0] gf_square(input logic [7:0] a);
    return gf_linear(a, GF_SQUARE_MATRIX);
  endfunction

  // Column d of row r is set when x^d reduces to a polynomial with term x^r
  function automatic logic [119:0] gf_fold_matrix();
    logic [119:0] matrix;
    logic [7:0] power;
    for (int d = 0; d < 15; d++) begin
      power = gf_alpha_pow(d);
      for (int r = 0; r < 8; r++) begin
        matrix[15*r + d] = power[r];
      end
    end
    return matrix;
  endfunction

  localparam logic [119:0] GF_FOLD_MATRIX = gf_fold_matrix();

  // General multiply. The 15 bits of the carry-less product are shared by
  // the output bits, and every sum is a balanced XOR tree because ABC does
  // not rebalance XOR chains well.
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] product;
    logic [7:0] terms;
    logic [7:0] result;
    for (int d = 0; d < 15; d++) begin
      terms = '0;
      for (int i = 0; i < 8; i++) begin
        if (d - i >= 0 && d - i < 8) begin
          terms[i] = a[i] & b[d - i];
        end
      end
      product[d] = ^terms;
    end
    for (int r = 0; r < 8; r++) begin
      result[r] = ^(product & GF_FOLD_MATRIX[15*r +: 15]);
    end
    return result;
  endfunction

  // Inverse as a 256-entry table, built from alpha^k * alpha^(255-k) = 1.
  // Synthesis maps the table to about 400 cells in roughly half the delay of
  // a composite-field inverse, which the key equation stage needs.
  function automatic logic [2047:0] gf_inverse_table();
    logic [2047:0] table_bits;
    logic [7:0] power;
    table_bits = '0;
    power = 8'h01;
    for (int k = 0; k < 255; k++) begin
      table_bits[8*power +: 8] = gf_alpha_pow(255 - k);
      power = gf_xtime(power);
    end
    return table_bits;
  endfunction

  localparam logic [2047:0] GF_INVERSE_TABLE = gf_inverse_table();

  // Inverse, with gf_inv(0) = 0
  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    return GF_INVERSE_TABLE[8*a +: 8];
  endfunction

  // Error locator alpha^(35-j) of symbol j
  function automatic logic [8*CODE_SYMBOLS-1:0] gf_locator_table();
    logic [8*CODE_SYMBOLS-1:0] table_bits;
    for (int j = 0; j < CODE_SYMBOLS; j++) begin
      table_bits[8*j +: 8] = gf_alpha_pow(CODE_SYMBOLS - 1 - j);
    end
    return table_bits;
  endfunction

  localparam logic [8*CODE_SYMBOLS-1:0] GF_LOCATOR_TABLE = gf_locator_table();

  // Syndrome bit 8i+r is the parity of the codeword bits selected by row
  // 8i+r, held in bits [288(8i+r)+287:288(8i+r)]
  function automatic logic [8*SYNDROMES*8*CODE_SYMBOLS-1:0] syndrome_rows();
    logic [8*SYNDROMES*8*CODE_SYMBOLS-1:0] rows;
    logic [63:0] matrix;
    for (int i = 0; i < SYNDROMES; i++) begin
      for (int j = 0; j < CODE_SYMBOLS; j++) begin
        matrix = gf_const_matrix(gf_alpha_pow(i * (CODE_SYMBOLS - 1 - j)));
        for (int r = 0; r < 8; r++) begin
          rows[8*CODE_SYMBOLS*(8*i + r) + 8*j +: 8] = matrix[8*r +: 8];
        end
      end
    end
    return rows;
  endfunction

  localparam logic [8*SYNDROMES*8*CODE_SYMBOLS-1:0] SYNDROME_ROWS = syndrome_rows();

  // Root test of a*X^2 + b*X + c at symbol j. Row r selects from the 24
  // bits {a, b, c} and is held in bits [24(8j+r)+23:24(8j+r)].
  function automatic logic [CODE_SYMBOLS*8*24-1:0] root_test_rows();
    logic [CODE_SYMBOLS*8*24-1:0] rows;
    logic [63:0] square_matrix;
    logic [63:0] linear_matrix;
    for (int j = 0; j < CODE_SYMBOLS; j++) begin
      square_matrix = gf_const_matrix(gf_alpha_pow(2 * (CODE_SYMBOLS - 1 - j)));
      linear_matrix = gf_const_matrix(gf_alpha_pow(CODE_SYMBOLS - 1 - j));
      for (int r = 0; r < 8; r++) begin
        rows[24*(8*j + r) +: 24] = {square_matrix[8*r +: 8], linear_matrix[8*r +: 8], 8'(1 << r)};
      end
    end
    return rows;
  endfunction

  localparam logic [CODE_SYMBOLS*8*24-1:0] ROOT_TEST_ROWS = root_test_rows();

endpackage
