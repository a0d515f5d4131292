// Unit testbench of the RS(36,32) decoder

module rs_decoder_tb;

  localparam int LATENCY = 6;
  localparam int VECTOR_COUNT = 1024;
  localparam int RANDOM_COUNT = 60000;

  localparam logic [1:0] STATUS_CLEAN = 2'b00;
  localparam logic [1:0] STATUS_CORRECTED = 2'b01;
  localparam logic [1:0] STATUS_POISONED = 2'b10;

  // Check kinds
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_PROPERTY = 1;
  localparam int CHECK_VECTOR = 2;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [287:0] in_codeword;
  logic [1:0]   in_severity;
  logic [7:0]   in_tag;
  logic [1:0]   in_mode;
  logic         out_valid;
  logic [255:0] out_data;
  logic [7:0]   out_tag;
  logic [1:0]   out_status;
  logic [1:0]   out_severity;
  logic [1:0]   out_mode;
  logic [1:0]   out_verdict;
  logic [5:0]   out_position0;
  logic [5:0]   out_position1;
  logic [7:0]   out_value0;
  logic [7:0]   out_value1;
  logic [1:0]   out_symbols_corrected;

  rs_decoder dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .in_valid              (in_valid),
    .in_codeword           (in_codeword),
    .in_severity           (in_severity),
    .in_tag                (in_tag),
    .in_mode               (in_mode),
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

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // GF(2^8) by log and antilog tables

  int gf_exp [510];
  int gf_log [256];

  function automatic void build_tables();
    int value;
    value = 1;
    for (int k = 0; k < 255; k++) begin
      gf_exp[k] = value;
      gf_exp[k + 255] = value;
      gf_log[value] = k;
      value = value << 1;
      if ((value & 'h100) != 0) begin
        value = value ^ 'h11D;
      end
    end
  endfunction

  function automatic logic [7:0] mul(input logic [7:0] a, input logic [7:0] b);
    if (a == 0 || b == 0) begin
      return 8'h00;
    end
    return 8'(gf_exp[gf_log[a] + gf_log[b]]);
  endfunction

  function automatic logic [7:0] div(input logic [7:0] a, input logic [7:0] b);
    if (a == 0) begin
      return 8'h00;
    end
    return 8'(gf_exp[(gf_log[a] - gf_log[b] + 255) % 255]);
  endfunction

  function automatic logic [7:0] alpha(input int exponent);
    return 8'(gf_exp[exponent % 255]);
  endfunction

  // Systematic encoder: check symbols are the remainder of d(x)*x^4 by g(x)

  logic [7:0] generator [5];

  function automatic void build_generator();
    logic [7:0] product [5];
    generator[0] = 8'h01;
    for (int k = 1; k < 5; k++) begin
      generator[k] = 8'h00;
    end
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 5; k++) begin
        product[k] = generator[k];
      end
      for (int k = 1; k < 5; k++) begin
        product[k] = product[k] ^ mul(generator[k - 1], alpha(i));
      end
      for (int k = 0; k < 5; k++) begin
        generator[k] = product[k];
      end
    end
  endfunction

  function automatic logic [287:0] encode(input logic [255:0] data);
    logic [7:0] remainder [36];
    logic [7:0] factor;
    logic [287:0] codeword;
    for (int j = 0; j < 36; j++) begin
      remainder[j] = (j < 32) ? data[8*j +: 8] : 8'h00;
    end
    for (int j = 0; j < 32; j++) begin
      factor = remainder[j];
      for (int m = 1; m < 5; m++) begin
        remainder[j + m] = remainder[j + m] ^ mul(generator[m], factor);
      end
    end
    codeword[255:0] = data;
    for (int j = 32; j < 36; j++) begin
      codeword[8*j +: 8] = remainder[j];
    end
    return codeword;
  endfunction

  function automatic logic [31:0] syndromes(input logic [287:0] codeword);
    logic [7:0] total;
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      total = 8'h00;
      for (int j = 0; j < 36; j++) begin
        total = mul(total, alpha(i)) ^ codeword[8*j +: 8];
      end
      result[8*i +: 8] = total;
    end
    return result;
  endfunction

  // Reference decoder and merge

  typedef struct packed {
    logic [255:0] data;
    logic [7:0]   tag;
    logic [1:0]   status;
    logic [1:0]   severity;
    logic [1:0]   mode;
    logic [1:0]   verdict;
    logic [5:0]   position0;
    logic [5:0]   position1;
    logic [7:0]   value0;
    logic [7:0]   value1;
    logic [1:0]   symbols_corrected;
  } granule_t;

  typedef struct {
    granule_t     expected;
    logic [287:0] received;
    int           check;
    int           issued;
    int           index;
    int           errors;
    string        name;
  } item_t;

  function automatic granule_t reference(input logic [287:0] received, input logic [1:0] severity,
                                         input logic [1:0] mode, input logic [7:0] tag);
    granule_t result;
    logic [31:0] syndrome;
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] s2;
    logic [7:0] s3;
    logic [7:0] determinant;
    logic [7:0] lambda1;
    logic [7:0] lambda2;
    logic [7:0] x_inverse;
    logic [7:0] x1;
    logic [7:0] x2;
    int degree;
    int roots;
    int found [2];
    logic corrects;

    syndrome = syndromes(received);
    s0 = syndrome[7:0];
    s1 = syndrome[15:8];
    s2 = syndrome[23:16];
    s3 = syndrome[31:24];
    result.verdict = 2'd3;
    result.position0 = '0;
    result.position1 = '0;
    result.value0 = '0;
    result.value1 = '0;
    degree = 0;
    lambda1 = '0;
    lambda2 = '0;

    determinant = mul(s1, s1) ^ mul(s0, s2);
    if (syndrome == '0) begin
      result.verdict = 2'd0;
    end else if (determinant != 0) begin
      lambda1 = div(mul(s1, s2) ^ mul(s0, s3), determinant);
      lambda2 = div(mul(s2, s2) ^ mul(s1, s3), determinant);
      degree = 2;
    end else if (s0 != 0 && s1 != 0 && mul(s2, s2) == mul(s1, s3)) begin
      lambda1 = div(s1, s0);
      degree = 1;
    end

    if (degree != 0) begin
      roots = 0;
      for (int j = 0; j < 36; j++) begin
        x_inverse = div(8'h01, alpha(35 - j));
        if ((8'h01 ^ mul(lambda1, x_inverse) ^ mul(lambda2, mul(x_inverse, x_inverse))) == 0) begin
          if (roots < 2) begin
            found[roots] = j;
          end
          roots++;
        end
      end
      if (roots == degree && degree == 1) begin
        result.verdict = 2'd1;
        result.position0 = 6'(found[0]);
        result.value0 = s0;
      end else if (roots == degree) begin
        x1 = alpha(35 - found[0]);
        x2 = alpha(35 - found[1]);
        result.verdict = 2'd2;
        result.position0 = 6'(found[0]);
        result.position1 = 6'(found[1]);
        result.value0 = div(s1 ^ mul(s0, x2), x1 ^ x2);
        result.value1 = s0 ^ result.value0;
      end
    end

    corrects = result.verdict == 2'd1 || result.verdict == 2'd2;
    result.data = received[255:0];
    result.tag = tag;
    result.severity = severity;
    result.mode = mode;
    result.symbols_corrected = 2'd0;
    case (mode)
      2'd1: begin
        if (severity[1] || result.verdict != 0) begin
          result.status = STATUS_POISONED;
        end else begin
          result.status = (severity == 2'b01) ? STATUS_CORRECTED : STATUS_CLEAN;
        end
      end
      2'd2: begin
        result.status = severity[1] ? STATUS_POISONED : ((severity == 2'b01) ? STATUS_CORRECTED : STATUS_CLEAN);
      end
      default: begin
        if (corrects) begin
          result.data = apply(received, result.position0, result.value0, result.position1, result.value1);
          result.symbols_corrected = result.verdict;
        end
        if (severity == 2'b11 || result.verdict == 3 || (severity == 2'b10 && result.verdict == 0)) begin
          result.status = STATUS_POISONED;
        end else if (corrects || severity == 2'b01) begin
          result.status = STATUS_CORRECTED;
        end else begin
          result.status = STATUS_CLEAN;
        end
      end
    endcase
    return result;
  endfunction

  function automatic logic [287:0] apply_word(input logic [287:0] word, input logic [5:0] position0,
                                              input logic [7:0] value0, input logic [5:0] position1,
                                              input logic [7:0] value1);
    logic [287:0] result;
    result = word;
    result[8*position0 +: 8] = result[8*position0 +: 8] ^ value0;
    result[8*position1 +: 8] = result[8*position1 +: 8] ^ value1;
    return result;
  endfunction

  function automatic logic [255:0] apply(input logic [287:0] word, input logic [5:0] position0,
                                         input logic [7:0] value0, input logic [5:0] position1,
                                         input logic [7:0] value1);
    logic [287:0] result;
    result = apply_word(word, position0, value0, position1, value1);
    return result[255:0];
  endfunction

  // Stimulus

  item_t pending [$];
  int passed;
  int failed;
  int cycle;
  int seed;

  function automatic logic [287:0] random_word();
    logic [287:0] word;
    for (int k = 0; k < 9; k++) begin
      word[32*k +: 32] = $urandom();
    end
    return word;
  endfunction

  task automatic idle(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_codeword = random_word();
    end
  endtask

  // One granule, after a random gap of zero to two cycles
  task automatic issue(input logic [287:0] received, input logic [1:0] severity, input logic [1:0] mode,
                       input logic [7:0] tag, input int check, input granule_t expected, input int index,
                       input string name, input int errors = -1);
    item_t item;
    if ($urandom_range(99) < 30) begin
      idle($urandom_range(2, 1));
    end
    @(negedge clk);
    in_valid = 1'b1;
    in_codeword = received;
    in_severity = severity;
    in_tag = tag;
    in_mode = mode;
    item.expected = expected;
    item.received = received;
    item.check = check;
    item.issued = cycle;
    item.index = index;
    item.errors = errors;
    item.name = name;
    pending.push_back(item);
  endtask

  task automatic issue_reference(input logic [287:0] received, input logic [1:0] severity, input logic [1:0] mode,
                                 input int check, input string name);
    logic [7:0] tag;
    tag = 8'($urandom());
    issue(received, severity, mode, tag, check, reference(received, severity, mode, tag), 0, name);
  endtask

  // Random codeword with the given number of symbol errors
  task automatic issue_random(input int errors);
    logic [255:0] data;
    logic [287:0] codeword;
    logic [287:0] received;
    logic [1:0] severity;
    logic [1:0] mode;
    logic [7:0] tag;
    logic [7:0] value;
    int position;
    bit used [36];
    int positions [$];
    logic [7:0] values [$];
    granule_t expected;
    granule_t truth;

    data = random_word()[255:0];
    codeword = encode(data);
    received = codeword;
    foreach (used[j]) begin
      used[j] = 1'b0;
    end
    for (int e = 0; e < errors; e++) begin
      do begin
        position = $urandom_range(35);
      end while (used[position]);
      used[position] = 1'b1;
      value = 8'($urandom_range(255, 1));
      received[8*position +: 8] = received[8*position +: 8] ^ value;
    end
    for (int j = 0; j < 36; j++) begin
      if (used[j]) begin
        positions.push_back(j);
        values.push_back(received[8*j +: 8] ^ codeword[8*j +: 8]);
      end
    end

    severity = 2'($urandom());
    mode = 2'($urandom());
    tag = 8'($urandom());
    expected = reference(received, severity, mode, tag);

    // Below three errors the injected pattern itself is the answer, and the
    // reference must agree with it.
    if (errors <= 2) begin
      truth = expected;
      truth.verdict = 2'(errors);
      truth.position0 = (errors >= 1) ? 6'(positions[0]) : 6'd0;
      truth.value0 = (errors >= 1) ? values[0] : 8'h00;
      truth.position1 = (errors == 2) ? 6'(positions[1]) : 6'd0;
      truth.value1 = (errors == 2) ? values[1] : 8'h00;
      truth.data = (mode == 2'd1 || mode == 2'd2) ? received[255:0] : data;
      if (truth != expected) begin
        $display("FAIL bench reference disagrees with injected %0d errors", errors);
        failed++;
      end
      issue(received, severity, mode, tag, CHECK_EXACT, truth, 0, $sformatf("random %0d errors", errors), errors);
    end else begin
      issue(received, severity, mode, tag, CHECK_PROPERTY, expected, 0, $sformatf("random %0d errors", errors),
            errors);
    end
  endtask

  // Reference model vectors

  logic [611:0] vectors [VECTOR_COUNT];

  task automatic issue_vectors(input string path);
    int file;
    granule_t expected;
    logic [44:0] record;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open vector file %s", path);
      failed++;
      return;
    end
    $fclose(file);
    $readmemh(path, vectors);
    for (int v = 0; v < VECTOR_COUNT; v++) begin
      record = vectors[v][44:0];
      expected.data = vectors[v][315:60];
      expected.tag = 8'(2 * v);
      expected.status = vectors[v][57:56];
      expected.severity = vectors[v][321:320];
      expected.mode = vectors[v][317:316];
      expected.verdict = vectors[v][53:52];
      expected.symbols_corrected = vectors[v][49:48];
      expected.position0 = record[27:22];
      expected.position1 = record[21:16];
      expected.value0 = record[15:8];
      expected.value1 = record[7:0];
      issue(vectors[v][611:324], expected.severity, expected.mode, expected.tag, CHECK_VECTOR, expected, v,
            "model vector");
    end
  endtask

  // Checker

  // Verdicts seen per injected error count (0, 1, 2, 3 or more)
  int verdict_seen [4][4];

  task automatic compare(input item_t item);
    granule_t expected;
    logic [287:0] repaired;
    logic [44:0] record;
    logic [44:0] expected_record;
    string problem;
    expected = item.expected;
    problem = "";

    if (cycle - item.issued != LATENCY) begin
      problem = {problem, $sformatf(" latency %0d", cycle - item.issued)};
    end
    if (out_tag != expected.tag || out_severity != expected.severity || out_mode != expected.mode) begin
      problem = {problem, " tag/severity/mode"};
    end

    case (item.check)
      CHECK_VECTOR: begin
        record = {1'b0, out_tag, out_status, out_severity, out_mode, out_verdict, out_position0, out_position1,
                  out_value0, out_value1};
        expected_record = vectors[item.index][44:0];
        if (out_data != expected.data || out_status != expected.status || out_verdict != expected.verdict
            || out_symbols_corrected != expected.symbols_corrected) begin
          problem = {problem, " data/status/verdict/symbols"};
        end
        if (out_status != STATUS_CLEAN && record != expected_record) begin
          problem = {problem, $sformatf(" record %h expected %h", record, expected_record)};
        end
      end
      default: begin
        if (out_data != expected.data) begin
          problem = {problem, " data"};
        end
        if (out_status != expected.status || out_verdict != expected.verdict
            || out_symbols_corrected != expected.symbols_corrected) begin
          problem = {problem, $sformatf(" status %0d verdict %0d symbols %0d", out_status, out_verdict,
                                        out_symbols_corrected)};
        end
        if (out_position0 != expected.position0 || out_position1 != expected.position1
            || out_value0 != expected.value0 || out_value1 != expected.value1) begin
          problem = {problem, $sformatf(" positions %0d %0d values %h %h", out_position0, out_position1,
                                        out_value0, out_value1)};
        end
      end
    endcase

    // A miscorrection must still land on a codeword, and an uncorrectable
    // word must pass unchanged.
    if (item.check == CHECK_PROPERTY) begin
      if (out_verdict == 2'd1 || out_verdict == 2'd2) begin
        repaired = apply_word(item.received, out_position0, out_value0, out_position1, out_value1);
        if (syndromes(repaired) != '0 || out_position0 > 35 || out_position1 > 35 || out_value0 == 0
            || (out_verdict == 2'd2 && (out_position0 >= out_position1 || out_value1 == 0))
            || (out_verdict == 2'd1 && (out_position1 != 0 || out_value1 != 0))) begin
          problem = {problem, " correction does not give a codeword"};
        end
      end else if (out_data != item.received[255:0] || out_position0 != 0 || out_position1 != 0
                   || out_value0 != 0 || out_value1 != 0) begin
        problem = {problem, " uncorrected word altered"};
      end
    end

    if (item.errors >= 0) begin
      verdict_seen[(item.errors > 3) ? 3 : item.errors][out_verdict]++;
    end

    if (problem == "") begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s %0d at cycle %0d:%s", item.name, item.index, cycle, problem);
      end
    end
  endtask

  always @(negedge clk) begin
    item_t item;
    cycle <= cycle + 1;
    if (out_valid === 1'b1) begin
      if (pending.size() == 0) begin
        failed++;
        $display("FAIL output without input at cycle %0d", cycle);
      end else begin
        item = pending.pop_front();
        compare(item);
      end
    end else if (out_valid !== 1'b0) begin
      failed++;
      $display("FAIL out_valid unknown at cycle %0d", cycle);
    end
  end

  // Sequence

  initial begin
    string vector_path;
    logic [287:0] word;
    granule_t expected;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_tables();
    build_generator();
    passed = 0;
    failed = 0;
    cycle = 0;
    in_valid = 1'b0;
    in_codeword = '0;
    in_severity = '0;
    in_tag = '0;
    in_mode = '0;
    rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;

    // Generator polynomial 01 0F 36 78 40 in symbols 31 to 35
    if ({generator[0], generator[1], generator[2], generator[3], generator[4]} != 40'h01_0F_36_78_40) begin
      $display("FAIL bench generator polynomial");
      failed++;
    end
    word = '0;
    word[255:248] = 8'h01;
    word[263:256] = 8'h0F;
    word[271:264] = 8'h36;
    word[279:272] = 8'h78;
    word[287:280] = 8'h40;
    expected = reference(word, 2'b00, 2'd0, 8'h5A);
    expected.verdict = 2'd0;
    expected.status = STATUS_CLEAN;
    issue(word, 2'b00, 2'd0, 8'h5A, CHECK_EXACT, expected, 0, "generator codeword");
    for (int k = 0; k < 16; k++) begin
      issue_reference(word, 2'(k >> 2), 2'(k), CHECK_EXACT, "generator codeword");
    end
    issue_reference('0, 2'b00, 2'd0, CHECK_EXACT, "zero codeword");

    // Example of the interface specification: errors 3c at symbol 5 and a7 at symbol 33
    word = 288'h45e3a6a72b1a09f8e7d6c5b4a39281705f4e3d2c1b0af9e8d7c6b5a493824d604f3e2d1c;
    expected = reference(word, 2'b00, 2'd0, 8'h2A);
    expected.data = 256'h2b1a09f8e7d6c5b4a39281705f4e3d2c1b0af9e8d7c6b5a4938271604f3e2d1c;
    expected.status = STATUS_CORRECTED;
    expected.verdict = 2'd2;
    expected.position0 = 6'd5;
    expected.position1 = 6'd33;
    expected.value0 = 8'h3c;
    expected.value1 = 8'ha7;
    expected.symbols_corrected = 2'd2;
    issue(word, 2'b00, 2'd0, 8'h2A, CHECK_EXACT, expected, 0, "specification example");

    // Single errors at the data and check boundaries
    for (int j = 0; j < 36; j++) begin
      word = encode(random_word()[255:0]);
      word[8*j +: 8] = word[8*j +: 8] ^ 8'($urandom_range(255, 1));
      issue_reference(word, 2'b00, 2'd0, CHECK_EXACT, "single error sweep");
    end

    if (!$value$plusargs("vectors=%s", vector_path)) begin
      $display("FAIL no +vectors= file given");
      failed++;
    end else begin
      issue_vectors(vector_path);
    end

    // Random stream, with one reset in the middle of traffic
    for (int n = 0; n < RANDOM_COUNT; n++) begin
      if (n == RANDOM_COUNT / 2) begin
        reset_in_traffic();
      end
      case ($urandom_range(9))
        0: issue_random(0);
        1, 2, 3: issue_random(1);
        4, 5, 6, 7: issue_random(2);
        default: issue_random($urandom_range(8, 3));
      endcase
    end

    idle(LATENCY + 4);
    if (pending.size() != 0) begin
      $display("FAIL %0d granules never came out", pending.size());
      failed += pending.size();
    end
    for (int e = 0; e < 4; e++) begin
      $display("injected %0d%s errors: verdict 0 %0d, 1 %0d, 2 %0d, 3 %0d", e, (e == 3) ? "+" : "",
               verdict_seen[e][0], verdict_seen[e][1], verdict_seen[e][2], verdict_seen[e][3]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "rs_decoder_tb failed (seed %0d)", seed);
    end
    $finish;
  end

  // Granules in flight are lost. The inputs stay busy through the reset and
  // nothing may come out until the first granule after it.
  task automatic reset_in_traffic();
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b1;
    @(negedge clk);
    pending.delete();
    for (int k = 0; k < 3; k++) begin
      @(negedge clk);
      in_codeword = random_word();
      if (out_valid !== 1'b0) begin
        $display("FAIL out_valid during reset");
        failed++;
      end
    end
    rst_n = 1'b1;
    in_valid = 1'b0;
  endtask

endmodule
