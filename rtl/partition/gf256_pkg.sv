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

  // alpha to a constant power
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

  // Bit 8i+k of row r is set when x^(i+k) reduces to a polynomial with term x^r
  function automatic logic [511:0] gf_product_matrix();
    logic [511:0] matrix;
    logic [7:0] power;
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 8; k++) begin
        power = gf_alpha_pow(i + k);
        for (int r = 0; r < 8; r++) begin
          matrix[64*r + 8*i + k] = power[r];
        end
      end
    end
    return matrix;
  endfunction

  localparam logic [511:0] GF_PRODUCT_MATRIX = gf_product_matrix();

  // General multiply, one balanced XOR tree per product bit
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [63:0] partial;
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 8; k++) begin
        partial[8*i + k] = a[i] & b[k];
      end
    end
    for (int r = 0; r < 8; r++) begin
      result[r] = ^(partial & GF_PRODUCT_MATRIX[64*r +: 64]);
    end
    return result;
  endfunction

  // GF(2^4) arithmetic, polynomial x^4+x+1
  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) begin
        product[i + k] = product[i + k] ^ (a[i] & b[k]);
      end
    end
    return {product[3] ^ product[6],
            product[2] ^ product[5] ^ product[6],
            product[1] ^ product[4] ^ product[5],
            product[0] ^ product[4]};
  endfunction

  function automatic logic [3:0] gf16_square(input logic [3:0] a);
    return {a[3], a[1] ^ a[3], a[2], a[0] ^ a[2]};
  endfunction

  function automatic logic [3:0] gf16_inv(input logic [3:0] a);
    logic [3:0] result;
    case (a)
      4'h1: result = 4'h1;
      4'h2: result = 4'h9;
      4'h3: result = 4'hE;
      4'h4: result = 4'hD;
      4'h5: result = 4'hB;
      4'h6: result = 4'h7;
      4'h7: result = 4'h6;
      4'h8: result = 4'hF;
      4'h9: result = 4'h2;
      4'hA: result = 4'hC;
      4'hB: result = 4'h5;
      4'hC: result = 4'hA;
      4'hD: result = 4'h4;
      4'hE: result = 4'h3;
      4'hF: result = 4'h8;
      default: result = 4'h0;
    endcase
    return result;
  endfunction

  // Composite field GF((2^4)^2) for the inverse. The subfield element w = 0x4E is a
  // root of x^4+x+1, and Y = 0x19 is a root of y^2+y+lambda with lambda = w^3+1.
  // A composite element is {high, low} for high*Y + low, each half on the basis 1, w, w^2, w^3.
  localparam logic [7:0] GF_SUBFIELD_ROOT = 8'h4E;
  localparam logic [7:0] GF_EXTENSION_ROOT = 8'h19;
  localparam logic [3:0] GF16_LAMBDA = 4'h9;

  function automatic logic [63:0] gf_from_composite_matrix();
    logic [63:0] matrix;
    logic [7:0] column;
    logic [7:0] subfield_power;
    subfield_power = 8'h01;
    for (int i = 0; i < 4; i++) begin
      column = gf_mul_const(subfield_power, GF_EXTENSION_ROOT);
      for (int r = 0; r < 8; r++) begin
        matrix[8*r + i] = subfield_power[r];
        matrix[8*r + i + 4] = column[r];
      end
      subfield_power = gf_mul_const(subfield_power, GF_SUBFIELD_ROOT);
    end
    return matrix;
  endfunction

  localparam logic [63:0] GF_FROM_COMPOSITE = gf_from_composite_matrix();

  // Column r is the composite image of x^r, found by search at elaboration
  function automatic logic [63:0] gf_to_composite_matrix();
    logic [63:0] matrix;
    logic [7:0] image;
    matrix = '0;
    for (int c = 1; c < 256; c++) begin
      image = gf_linear(8'(c), GF_FROM_COMPOSITE);
      for (int i = 0; i < 8; i++) begin
        if (image == 8'(1 << i)) begin
          for (int r = 0; r < 8; r++) begin
            matrix[8*r + i] = c[r];
          end
        end
      end
    end
    return matrix;
  endfunction

  localparam logic [63:0] GF_TO_COMPOSITE = gf_to_composite_matrix();

  // Inverse, with gf_inv(0) = 0
  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    logic [7:0] composite;
    logic [3:0] high;
    logic [3:0] low;
    logic [3:0] norm;
    logic [3:0] norm_inverse;
    composite = gf_linear(a, GF_TO_COMPOSITE);
    high = composite[7:4];
    low = composite[3:0];
    norm = gf16_mul(gf16_square(high), GF16_LAMBDA) ^ gf16_mul(high, low) ^ gf16_square(low);
    norm_inverse = gf16_inv(norm);
    return gf_linear({gf16_mul(high, norm_inverse), gf16_mul(high ^ low, norm_inverse)}, GF_FROM_COMPOSITE);
  endfunction

  // Error locator alpha^(35-j) of symbol j, zero past the last symbol
  function automatic logic [63:0][7:0] locator_rows();
    logic [63:0][7:0] rows;
    rows = '0;
    for (int symbol = 0; symbol < CODE_SYMBOLS; symbol++) begin
      rows[symbol] = gf_alpha_pow(CODE_SYMBOLS - 1 - symbol);
    end
    return rows;
  endfunction

  localparam logic [63:0][7:0] LOCATOR_ROWS = locator_rows();

  // Syndrome bit 8i+r is the parity of the codeword bits selected by row 8i+r
  function automatic logic [8*SYNDROMES-1:0][8*CODE_SYMBOLS-1:0] syndrome_rows();
    logic [8*SYNDROMES-1:0][8*CODE_SYMBOLS-1:0] rows;
    logic [63:0] matrix;
    for (int root = 0; root < SYNDROMES; root++) begin
      for (int symbol = 0; symbol < CODE_SYMBOLS; symbol++) begin
        matrix = gf_const_matrix(gf_alpha_pow(root * (CODE_SYMBOLS - 1 - symbol)));
        for (int r = 0; r < 8; r++) begin
          rows[8*root + r][8*symbol +: 8] = matrix[8*r +: 8];
        end
      end
    end
    return rows;
  endfunction

  localparam logic [8*SYNDROMES-1:0][8*CODE_SYMBOLS-1:0] SYNDROME_ROWS = syndrome_rows();

  // Root test of a*X^2 + b*X + c at symbol j, row r over the 24 bits {a, b, c}
  function automatic logic [CODE_SYMBOLS-1:0][7:0][23:0] root_test_rows();
    logic [CODE_SYMBOLS-1:0][7:0][23:0] rows;
    logic [63:0] square_matrix;
    logic [63:0] linear_matrix;
    for (int symbol = 0; symbol < CODE_SYMBOLS; symbol++) begin
      square_matrix = gf_const_matrix(gf_alpha_pow(2 * (CODE_SYMBOLS - 1 - symbol)));
      linear_matrix = gf_const_matrix(gf_alpha_pow(CODE_SYMBOLS - 1 - symbol));
      for (int r = 0; r < 8; r++) begin
        rows[symbol][r] = {square_matrix[8*r +: 8], linear_matrix[8*r +: 8], 8'(1 << r)};
      end
    end
    return rows;
  endfunction

  localparam logic [CODE_SYMBOLS-1:0][7:0][23:0] ROOT_TEST_ROWS = root_test_rows();

endpackage
