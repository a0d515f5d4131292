`timescale 1ns/1ps

// Testbench reference for the RS(36,32) code, the severity merge and the log record
package rs36_reference_pkg;

  localparam logic [1:0] STATUS_CLEAN     = 2'b00;
  localparam logic [1:0] STATUS_CORRECTED = 2'b01;
  localparam logic [1:0] STATUS_POISONED  = 2'b10;

  typedef struct packed {
    logic [1:0]   verdict;
    logic [5:0]   position0;
    logic [5:0]   position1;
    logic [7:0]   value0;
    logic [7:0]   value1;
    logic [287:0] corrected;
  } decode_t;

  typedef struct packed {
    logic [255:0] data;
    logic [1:0]   status;
    logic [2:0]   symbols;
    logic [44:0]  record;
  } outcome_t;

  // Loop bounds of the code are variables, not constants. Verilator unrolls a
  // constant loop at every inlined call of its function, and unrolled these
  // loops made the top bench about 80 MB of C++ that took up to half an hour
  // to compile.
  int symbols = 36;
  int data_symbols = 32;
  int syndromes = 4;

  // GF(2^8) arithmetic, polynomial 0x11D, from tables that build_tables fills once
  logic [7:0] exp_table [510];
  logic [7:0] log_table [256];
  logic [7:0] locator_inverse [36];
  logic [7:0] syndrome_power [4][36];

  function automatic void build_tables();
    logic [8:0] value;
    value = 9'h001;
    log_table[0] = 8'h00;
    for (int power = 0; power < 255; power++) begin
      exp_table[power] = value[7:0];
      exp_table[power + 255] = value[7:0];
      log_table[value[7:0]] = 8'(power);
      value = value << 1;
      if (value[8]) value = value ^ 9'h11D;
    end
    for (int j = 0; j < symbols; j++) begin
      locator_inverse[j] = exp_table[(255 - (35 - j)) % 255];
      for (int i = 0; i < 4; i++) syndrome_power[i][j] = exp_table[(i * (35 - j)) % 255];
    end
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    if (a == 8'h00 || b == 8'h00) return 8'h00;
    return exp_table[int'(log_table[a]) + int'(log_table[b])];
  endfunction

  function automatic logic [7:0] gf_div(input logic [7:0] a, input logic [7:0] b);
    if (a == 8'h00) return 8'h00;
    return exp_table[int'(log_table[a]) + 255 - int'(log_table[b])];
  endfunction

  function automatic logic [7:0] locator(input int position);
    return exp_table[35 - position];
  endfunction

  // Encoder

  function automatic logic [287:0] encode(input logic [255:0] data);
    logic [7:0] remainder [4];
    logic [7:0] feedback;
    for (int i = 0; i < 4; i++) remainder[i] = 8'h00;
    for (int k = 0; k < data_symbols; k++) begin
      feedback = data[8*k +: 8] ^ remainder[0];
      remainder[0] = remainder[1] ^ gf_mul(feedback, 8'h0F);
      remainder[1] = remainder[2] ^ gf_mul(feedback, 8'h36);
      remainder[2] = remainder[3] ^ gf_mul(feedback, 8'h78);
      remainder[3] = gf_mul(feedback, 8'h40);
    end
    return {remainder[3], remainder[2], remainder[1], remainder[0], data};
  endfunction

  // Decoder: Peterson for t = 2, Chien search over the 36 positions

  function automatic decode_t decode(input logic [287:0] codeword);
    decode_t result;
    logic [7:0] syndrome [4];
    logic [7:0] determinant;
    logic [7:0] lambda1;
    logic [7:0] lambda2;
    logic [7:0] x_inverse;
    logic [7:0] evaluation;
    logic [7:0] x1;
    logic [7:0] x2;
    logic [7:0] y1;
    int degree;
    int found;
    int positions [2];

    result = '0;
    result.corrected = codeword;

    for (int i = 0; i < syndromes; i++) begin
      syndrome[i] = 8'h00;
      for (int j = 0; j < symbols; j++) syndrome[i] ^= gf_mul(codeword[8*j +: 8], syndrome_power[i][j]);
    end

    if ((syndrome[0] | syndrome[1] | syndrome[2] | syndrome[3]) == 8'h00) begin
      result.verdict = 2'd0;
      return result;
    end

    determinant = gf_mul(syndrome[1], syndrome[1]) ^ gf_mul(syndrome[0], syndrome[2]);
    if (determinant != 8'h00) begin
      lambda1 = gf_div(gf_mul(syndrome[1], syndrome[2]) ^ gf_mul(syndrome[0], syndrome[3]), determinant);
      lambda2 = gf_div(gf_mul(syndrome[2], syndrome[2]) ^ gf_mul(syndrome[1], syndrome[3]), determinant);
      degree = 2;
    end else if (syndrome[0] != 8'h00 && syndrome[1] != 8'h00
                 && gf_mul(syndrome[2], syndrome[2]) == gf_mul(syndrome[1], syndrome[3])) begin
      lambda1 = gf_div(syndrome[1], syndrome[0]);
      lambda2 = 8'h00;
      degree = 1;
    end else begin
      result.verdict = 2'd3;
      return result;
    end

    found = 0;
    for (int j = 0; j < symbols; j++) begin
      x_inverse = locator_inverse[j];
      evaluation = 8'h01 ^ gf_mul(lambda1, x_inverse) ^ gf_mul(lambda2, gf_mul(x_inverse, x_inverse));
      if (evaluation == 8'h00) begin
        if (found < 2) positions[found] = j;
        found++;
      end
    end
    if (found != degree) begin
      result.verdict = 2'd3;
      return result;
    end

    if (degree == 1) begin
      result.verdict = 2'd1;
      result.position0 = positions[0][5:0];
      result.value0 = syndrome[0];
    end else begin
      x1 = locator(positions[0]);
      x2 = locator(positions[1]);
      y1 = gf_div(syndrome[1] ^ gf_mul(syndrome[0], x2), x1 ^ x2);
      result.verdict = 2'd2;
      result.position0 = positions[0][5:0];
      result.position1 = positions[1][5:0];
      result.value0 = y1;
      result.value1 = syndrome[0] ^ y1;
      result.corrected[8*positions[1] +: 8] ^= result.value1;
    end
    result.corrected[8*positions[0] +: 8] ^= result.value0;
    return result;
  endfunction

  // Severity merge and log record

  function automatic outcome_t merge(input logic [287:0] codeword, input decode_t result,
                                     input logic [1:0] severity, input logic [1:0] mode,
                                     input logic pseudo_channel, input logic [7:0] tag);
    outcome_t outcome;
    logic corrects;
    corrects = (result.verdict == 2'd1) || (result.verdict == 2'd2);
    outcome = '0;
    outcome.data = codeword[255:0];

    if (mode == 2'd1) begin
      if (severity[1] || result.verdict != 2'd0) outcome.status = STATUS_POISONED;
      else if (severity == 2'b01) outcome.status = STATUS_CORRECTED;
      else outcome.status = STATUS_CLEAN;
    end else if (mode == 2'd2) begin
      outcome.status = severity[1] ? STATUS_POISONED : {1'b0, severity[0]};
    end else begin
      if (corrects) begin
        outcome.data = result.corrected[255:0];
        outcome.symbols = {1'b0, result.verdict};
      end
      if (severity == 2'b11 || result.verdict == 2'd3 || (severity == 2'b10 && result.verdict == 2'd0))
        outcome.status = STATUS_POISONED;
      else if (corrects || severity == 2'b01)
        outcome.status = STATUS_CORRECTED;
      else
        outcome.status = STATUS_CLEAN;
    end

    if (outcome.status != STATUS_CLEAN)
      outcome.record = {pseudo_channel, tag, outcome.status, severity, mode, result.verdict,
                        result.position0, result.position1, result.value0, result.value1};
    return outcome;
  endfunction

endpackage
