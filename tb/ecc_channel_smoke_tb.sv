// Directed bring-up testbench of one ecc_channel partition
`timescale 1ns / 1ps

module ecc_channel_smoke_tb;

  parameter int ENTRIES = 256;
  parameter string VECTOR_FILE = "tests/cases/decoder_vectors.hex";

  localparam int VECTORS = 1024;
  // Pins to partition outputs, one less than at the egress pins
  localparam int OUTPUT_LATENCY = 11;

  // Clock and partition ports
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic         rst_n = 1'b0;
  logic [1:0]   cfg_mode = '0;
  logic         in_pc0_valid = 1'b0;
  logic [287:0] in_pc0_codeword = '0;
  logic [1:0]   in_pc0_severity = '0;
  logic [7:0]   in_pc0_tag = '0;
  logic         in_pc1_valid = 1'b0;
  logic [287:0] in_pc1_codeword = '0;
  logic [1:0]   in_pc1_severity = '0;
  logic [7:0]   in_pc1_tag = '0;
  logic         in_ready;
  logic [1:0]   in_release;
  logic         out_lane0_valid;
  logic [255:0] out_lane0_data;
  logic [7:0]   out_lane0_tag;
  logic [1:0]   out_lane0_status;
  logic         out_lane1_valid;
  logic [255:0] out_lane1_data;
  logic [7:0]   out_lane1_tag;
  logic [1:0]   out_lane1_status;
  logic         out_ready = 1'b0;
  logic         out_ready_last = 1'b0;
  logic         log_valid;
  logic [44:0]  log_record;
  logic         log_ready = 1'b0;
  logic [1:0]   cnt_granules;
  logic [1:0]   cnt_ondie_corrected;
  logic [1:0]   cnt_corrected;
  logic [1:0]   cnt_poisoned;
  logic [2:0]   cnt_symbols;
  logic [1:0]   cnt_protocol;
  logic [1:0]   cnt_log_dropped;
  logic [3:0]   protocol_flags;
  logic         mbist_start = 1'b0;
  logic         mbist_busy;
  logic         mbist_refused;
  logic [7:0]   mbist_fail;
  logic [7:0]   scan_out;

  ecc_channel #(
    .ENTRIES (ENTRIES)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_mode            (cfg_mode),
    .in_pc0_valid        (in_pc0_valid),
    .in_pc0_codeword     (in_pc0_codeword),
    .in_pc0_severity     (in_pc0_severity),
    .in_pc0_tag          (in_pc0_tag),
    .in_pc1_valid        (in_pc1_valid),
    .in_pc1_codeword     (in_pc1_codeword),
    .in_pc1_severity     (in_pc1_severity),
    .in_pc1_tag          (in_pc1_tag),
    .in_ready            (in_ready),
    .in_release          (in_release),
    .out_lane0_valid     (out_lane0_valid),
    .out_lane0_data      (out_lane0_data),
    .out_lane0_tag       (out_lane0_tag),
    .out_lane0_status    (out_lane0_status),
    .out_lane1_valid     (out_lane1_valid),
    .out_lane1_data      (out_lane1_data),
    .out_lane1_tag       (out_lane1_tag),
    .out_lane1_status    (out_lane1_status),
    .out_ready           (out_ready),
    .log_valid           (log_valid),
    .log_record          (log_record),
    .log_ready           (log_ready),
    .cnt_granules        (cnt_granules),
    .cnt_ondie_corrected (cnt_ondie_corrected),
    .cnt_corrected       (cnt_corrected),
    .cnt_poisoned        (cnt_poisoned),
    .cnt_symbols         (cnt_symbols),
    .cnt_protocol        (cnt_protocol),
    .cnt_log_dropped     (cnt_log_dropped),
    .protocol_flags      (protocol_flags),
    .mbist_start         (mbist_start),
    .mbist_busy          (mbist_busy),
    .mbist_refused       (mbist_refused),
    .mbist_fail          (mbist_fail),
    .scan_en             (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out)
  );

  // Results
  int cycle = 0;
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // Stimulus vectors
  // Each line holds a codeword, severity and mode with the expected data,
  // status, symbols corrected and log record (tag and pseudo-channel fields
  // to be replaced). With +clean_only only verdict-0 vectors are used, which
  // a decoder stand-in without correction also passes.
  logic [611:0] vectors [VECTORS];
  int           usable [4][$];

  initial begin
    $readmemh(VECTOR_FILE, vectors);
    for (int i = 0; i < VECTORS; i++) begin
      if (!$test$plusargs("clean_only") || vectors[i][53:52] == 2'd0) begin
        usable[vectors[i][317:316]].push_back(i);
      end
    end
    if (usable[0].size() == 0) begin
      $fatal(1, "no stimulus vectors read from %s", VECTOR_FILE);
    end
  end

  // Expected state
  // A released tag can be issued again while its granule still waits in
  // the output FIFO, so each tag keeps a queue of expected granules.
  typedef struct {
    logic [255:0] data;
    logic [1:0]   status;
  } granule_t;

  granule_t       expected [256][$];
  int             presented_cycle [256];
  logic [44:0]    log_expected [2][$];
  int             release_tag = 0;
  int             released_total = 0;
  int             credit_total = 0;
  int             log_received = 0;
  int             log_skipped = 0;

  int expected_granules = 0;
  int expected_ondie = 0;
  int expected_corrected = 0;
  int expected_poisoned = 0;
  int expected_symbols = 0;
  int expected_protocol = 0;
  int counted_granules = 0;
  int counted_ondie = 0;
  int counted_corrected = 0;
  int counted_poisoned = 0;
  int counted_symbols = 0;
  int counted_protocol = 0;
  int counted_log_dropped = 0;
  logic [3:0] flags_seen = '0;

  // Controller and top model knobs
  int  present_percent = 0;
  int  ready_percent = 100;
  int  issue_budget = 0;
  int  log_delay_max = 4;
  bit  inject = 1'b0;
  bit  inject_pc = 1'b0;
  int  inject_tag = 0;
  bit  inject_good = 1'b0;
  bit  inject_ignore_ready = 1'b0;
  int  latency_seen = -1;

  // Controller state
  int  credits = ENTRIES;
  int  next_issue = 0;
  int  issued [2][$];
  bit  pin_ready = 1'b0;
  logic [1:0] pin_release = '0;
  int  log_countdown = -1;

  // Egress outputs of the last cycle, to check that an unpopped head holds
  logic         held = 1'b0;
  logic [535:0] held_outputs;

  function automatic logic [535:0] egress_outputs();
    return {out_lane0_valid, out_lane0_data, out_lane0_tag, out_lane0_status,
            out_lane1_valid, out_lane1_data, out_lane1_tag, out_lane1_status};
  endfunction

  function automatic void reset_model();
    credits = ENTRIES;
    next_issue = 0;
    issued[0].delete();
    issued[1].delete();
    release_tag = 0;
    for (int t = 0; t < 256; t++) begin
      expected[t].delete();
    end
    log_expected[0].delete();
    log_expected[1].delete();
    log_countdown = -1;
  endfunction

  // One granule onto the pins of pseudo-channel pc. A good granule is
  // recorded as expected output, a bad one as a protocol error.
  logic         pin_valid [2];
  logic [287:0] pin_codeword [2];
  logic [1:0]   pin_severity [2];
  logic [7:0]   pin_tag [2];
  logic [1:0]   pin_mode = '0;

  function automatic void present(input int pc, input int tag, input int mode, input bit good);
    int           index;
    logic [611:0] vector;
    logic [44:0]  record;
    index = usable[mode][$urandom_range(usable[mode].size() - 1)];
    vector = vectors[index];
    pin_valid[pc] = 1'b1;
    pin_codeword[pc] = vector[611:324];
    pin_severity[pc] = vector[321:320];
    pin_tag[pc] = 8'(tag);
    if (good) begin
      expected[tag].push_back('{data: vector[315:60], status: vector[57:56]});
      presented_cycle[tag] = cycle;
      expected_granules++;
      expected_ondie += int'(vector[321:320] == 2'b01);
      expected_corrected += int'(vector[57:56] == 2'b01);
      expected_poisoned += int'(vector[57:56] == 2'b10);
      expected_symbols += int'(vector[49:48]);
      if (vector[57:56] != 2'b00) begin
        record = vector[44:0];
        record[43:36] = 8'(tag);
        record[44] = 1'(pc);
        log_expected[pc].push_back(record);
      end
    end else begin
      expected_protocol++;
    end
  endfunction

  function automatic void check_lane(input int lane, input logic [7:0] tag, input logic [255:0] data,
                                    input logic [1:0] status);
    granule_t granule;
    check(int'(tag) == release_tag && expected[tag].size() > 0,
          $sformatf("lane %0d tag %0d, expected %0d", lane, tag, release_tag));
    if (expected[tag].size() > 0) begin
      granule = expected[tag].pop_front();
      check(data == granule.data, $sformatf("lane %0d data of tag %0d", lane, tag));
      check(status == granule.status, $sformatf("lane %0d status of tag %0d", lane, tag));
    end
    if (latency_seen < 0) begin
      latency_seen = cycle - 1 - presented_cycle[tag];
    end
    release_tag = (release_tag + 1) % ENTRIES;
    released_total++;
  endfunction

  // Pins, the top's registers and the controller, one cycle per edge.
  // Decisions taken at an edge are the pins of the next cycle, whose ready
  // is the partition's in_ready now.
  always @(posedge clk) begin
    int  mode;
    bit  ready_next;

    cycle++;

    // Monitor
    if (rst_n) begin
      counted_granules += int'(cnt_granules);
      counted_ondie += int'(cnt_ondie_corrected);
      counted_corrected += int'(cnt_corrected);
      counted_poisoned += int'(cnt_poisoned);
      counted_symbols += int'(cnt_symbols);
      counted_protocol += int'(cnt_protocol);
      counted_log_dropped += int'(cnt_log_dropped);
      flags_seen |= protocol_flags;
      credit_total += int'(in_release);
    end

    if (out_lane1_valid && !out_lane0_valid) begin
      check(1'b0, "lane 1 valid without lane 0");
    end

    // Ready latency one: the head moves to the top in a cycle in which it is
    // valid and out_ready was high in the cycle before, and holds otherwise.
    if (held) begin
      check(egress_outputs() == held_outputs, "outputs changed while the head was not popped");
    end
    held = out_lane0_valid && !out_ready_last && rst_n;
    held_outputs = egress_outputs();

    if (out_lane0_valid && out_ready_last) begin
      check_lane(0, out_lane0_tag, out_lane0_data, out_lane0_status);
      if (out_lane1_valid) begin
        check_lane(1, out_lane1_tag, out_lane1_data, out_lane1_status);
      end
    end

    // Log hand-off
    if (log_valid) begin
      int pc;
      bit found;
      pc = int'(log_record[44]);
      found = 1'b0;
      while (!found && log_expected[pc].size() > 0) begin
        if (log_expected[pc].pop_front() == log_record) begin
          found = 1'b1;
        end else begin
          log_skipped++;
        end
      end
      check(found, $sformatf("log record %h not expected on pc%0d", log_record, pc));
      check(log_countdown < 0, "log record sent without a credit");
      log_received++;
      log_countdown = $urandom_range(log_delay_max);
    end
    log_ready <= 1'b0;
    if (log_countdown == 0) begin
      log_ready <= 1'b1;
    end
    if (log_countdown >= 0) begin
      log_countdown--;
    end

    // Egress ready from the top's slice
    out_ready <= $urandom_range(99) < ready_percent;
    out_ready_last <= out_ready && rst_n;

    // Ingress and status registers of the top
    in_pc0_valid <= pin_valid[0];
    in_pc0_codeword <= pin_codeword[0];
    in_pc0_severity <= pin_severity[0];
    in_pc0_tag <= pin_tag[0];
    in_pc1_valid <= pin_valid[1];
    in_pc1_codeword <= pin_codeword[1];
    in_pc1_severity <= pin_severity[1];
    in_pc1_tag <= pin_tag[1];
    cfg_mode <= pin_mode;
    pin_ready <= in_ready;
    pin_release <= in_release;

    // Controller: credits seen at the pins are usable one cycle later
    credits += int'(pin_release);
    for (int n = 0; n < 2; n++) begin
      if (issue_budget != 0 && credits > 0) begin
        issued[next_issue % 2].push_back(next_issue);
        next_issue = (next_issue + 1) % ENTRIES;
        credits--;
        if (issue_budget > 0) begin
          issue_budget--;
        end
      end
    end

    ready_next = in_ready && rst_n;
    mode = $urandom_range(3);
    pin_valid[0] = 1'b0;
    pin_valid[1] = 1'b0;
    if (inject) begin
      if (ready_next || inject_ignore_ready) begin
        present(int'(inject_pc), inject_tag, mode, inject_good && ready_next);
      end
      inject = 1'b0;
    end else if (ready_next) begin
      for (int pc = 0; pc < 2; pc++) begin
        if (issued[pc].size() > 0 && $urandom_range(99) < present_percent) begin
          present(pc, issued[pc].pop_front(), mode, 1'b1);
        end
      end
    end
    pin_mode = 2'(mode);
  end

  // Scenario helpers
  // The scenario steps on falling edges, so its writes never race the
  // rising-edge processes, and it reads the outputs of the current cycle.
  task automatic run(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Let every issued granule come out and every log record be taken.
  task automatic drain();
    int waited;
    issue_budget = 0;
    present_percent = 100;
    ready_percent = 100;
    waited = 0;
    while ((issued[0].size() > 0 || issued[1].size() > 0 || release_tag != next_issue
            || out_lane0_valid || log_countdown >= 0) && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    run(20);
    check(waited < 3000, "drain timed out");
  endtask

  task automatic check_totals(input string when);
    check(credit_total == released_total,
          $sformatf("%s: %0d credits returned for %0d granules released", when, credit_total, released_total));
    check(counted_granules == expected_granules,
          $sformatf("%s: granules counted %0d, expected %0d", when, counted_granules, expected_granules));
    check(counted_ondie == expected_ondie, $sformatf("%s: on-die corrected count", when));
    check(counted_corrected == expected_corrected, $sformatf("%s: corrected count", when));
    check(counted_poisoned == expected_poisoned, $sformatf("%s: poisoned count", when));
    check(counted_symbols == expected_symbols,
          $sformatf("%s: symbols counted %0d, expected %0d", when, counted_symbols, expected_symbols));
    check(counted_protocol == expected_protocol,
          $sformatf("%s: protocol errors counted %0d, expected %0d", when, counted_protocol, expected_protocol));
    // Records never seen after the last one received were dropped as well.
    log_skipped += log_expected[0].size() + log_expected[1].size();
    log_expected[0].delete();
    log_expected[1].delete();
    check(log_received > 0, $sformatf("%s: no log record received", when));
    check(log_skipped == counted_log_dropped,
          $sformatf("%s: %0d log records missing, %0d counted as dropped", when, log_skipped, counted_log_dropped));
    $display("%s: %0d granules released, %0d dropped at the input, %0d log records received, %0d dropped",
             when, released_total, counted_protocol, log_received, counted_log_dropped);
  endtask

  // Present one granule at the pins of the cycle after the next edge,
  // outside the controller. A good one takes the controller's next tag.
  task automatic arm_injection(input bit pc, input int tag, input bit good, input bit ignore_ready);
    inject = 1'b1;
    inject_pc = pc;
    inject_tag = tag;
    inject_good = good;
    inject_ignore_ready = ignore_ready;
    if (good) begin
      next_issue = (next_issue + 1) % ENTRIES;
      credits--;
    end
  endtask

  task automatic inject_granule(input bit pc, input int tag, input bit good, input bit ignore_ready);
    arm_injection(pc, tag, good, ignore_ready);
    @(negedge clk);
  endtask

  task automatic expect_flags(input logic [3:0] flags, input string what);
    run(4);
    check(flags_seen == flags, $sformatf("%s: protocol flags %b, expected %b", what, flags_seen, flags));
    flags_seen = '0;
  endtask

  task automatic pulse_start();
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
  endtask

  task automatic wait_bist(output int cycles);
    cycles = 1;
    while (mbist_busy && cycles < 5000) begin
      check(!in_ready, "in_ready high during memory BIST");
      @(negedge clk);
      cycles++;
    end
  endtask

  task automatic streaming(input int cycles);
    for (int k = 0; k < cycles; k += 100) begin
      issue_budget = -1;
      present_percent = $urandom_range(30, 100);
      ready_percent = ($urandom_range(9) == 0) ? 0 : $urandom_range(20, 100);
      log_delay_max = $urandom_range(8);
      run(100);
    end
  endtask

  // Scenarios
  initial begin
    int bist_cycles;
    int pairs;
    int tag;

    for (int pc = 0; pc < 2; pc++) begin
      pin_valid[pc] = 1'b0;
      pin_codeword[pc] = '0;
      pin_severity[pc] = '0;
      pin_tag[pc] = '0;
    end

    // Reset
    run(3);
    check(!in_ready && in_release == 0 && !out_lane0_valid && !out_lane1_valid && !log_valid && !mbist_busy
          && cnt_granules == 0 && cnt_protocol == 0 && scan_out == 0, "outputs during reset");
    run(30);
    rst_n = 1'b1;
    run(3);
    check(in_ready, "in_ready after reset");

    // Head-of-line latency
    issue_budget = 1;
    present_percent = 100;
    ready_percent = 100;
    run(30);
    check(latency_seen == OUTPUT_LATENCY,
          $sformatf("latency %0d cycles from the pins to the partition outputs", latency_seen));

    // Sustained rate: a full pair in every cycle
    issue_budget = -1;
    run(100);
    pairs = 0;
    for (int k = 0; k < 200; k++) begin
      @(negedge clk);
      pairs += int'(out_lane0_valid && out_lane1_valid && out_ready_last);
    end
    check(pairs == 200, $sformatf("%0d full pairs in 200 cycles", pairs));
    $display("latency %0d cycles to the partition outputs, %0d full pairs in 200 cycles", latency_seen, pairs);
    drain();

    // Random streaming with gaps, egress stalls and credit exhaustion
    streaming(3000);
    drain();
    check_totals("streaming");

    // Protocol errors on an idle channel
    flags_seen = '0;
    inject_granule(1'b0, next_issue | 1, 1'b0, 1'b0);
    expect_flags(4'b0001, "parity");
    tag = next_issue;
    inject_granule(1'(tag % 2), tag, 1'b1, 1'b0);
    inject_granule(1'(tag % 2), tag, 1'b0, 1'b0);
    inject_granule(1'(1 - tag % 2), tag, 1'b0, 1'b0);
    expect_flags(4'b0101, "duplicate, then duplicate with parity");
    if (ENTRIES < 256) begin
      inject_granule(1'b0, 200, 1'b0, 1'b0);
      expect_flags(4'b0010, "range");
    end
    drain();
    check_totals("protocol errors");

    // BIST refused: a granule presented in the last cycle of pin ready high
    arm_injection(1'(next_issue % 2), next_issue, 1'b1, 1'b0);
    pulse_start();
    run(1);
    wait_bist(bist_cycles);
    check(mbist_refused && mbist_fail == 0, "BIST refused after a late granule");
    check(bist_cycles < 30, $sformatf("refusal took %0d cycles", bist_cycles));
    run(1);
    check(in_ready, "in_ready back after refusal");
    expect_flags(4'b0000, "late granule before refusal");
    drain();

    // BIST refused in traffic
    issue_budget = -1;
    present_percent = 80;
    ready_percent = 50;
    run(50);
    pulse_start();
    run(1);
    wait_bist(bist_cycles);
    check(mbist_refused && mbist_fail == 0, "BIST refused in traffic");
    drain();
    check_totals("refused BIST");

    // BIST pass: a granule presented in the first cycle of pin ready low
    pulse_start();
    inject_granule(1'(next_issue % 2), next_issue, 1'b0, 1'b1);
    wait_bist(bist_cycles);
    check(!mbist_refused && mbist_fail == 0, $sformatf("BIST pass, fail %b refused %b", mbist_fail, mbist_refused));
    check(bist_cycles > 1250 && bist_cycles < 1350, $sformatf("BIST took %0d cycles", bist_cycles));
    $display("memory BIST ran for %0d cycles", bist_cycles);
    expect_flags(4'b1000, "not ready during BIST");
    streaming(500);
    drain();
    check_totals("BIST pass");

    // BIST fail: one bit of macro 5 turned to 0 before the r1 element reads it
    pulse_start();
    for (int k = 0; k < 2000 && !(dut.u_mbist.testing && dut.u_mbist.element == 3'd2); k++) begin
      @(negedge clk);
    end
    check(dut.u_mbist.testing, "BIST running before the fault is placed");
    dut.g_bank[1].u_bank.g_macro[1].u_macro.memory[100][17] = 1'b0;
    wait_bist(bist_cycles);
    check(mbist_fail == 8'b0010_0000 && !mbist_refused, $sformatf("BIST fail bits %b", mbist_fail));
    streaming(300);
    drain();
    check_totals("BIST fail");

    // Core reset in the middle of traffic
    issue_budget = -1;
    present_percent = 90;
    ready_percent = 60;
    run(60);
    rst_n = 1'b0;
    run(3);
    for (int k = 0; k < 29; k++) begin
      check(!in_ready && in_release == 0 && !out_lane0_valid && !out_lane1_valid && !log_valid && !mbist_busy
            && cnt_granules == 0 && protocol_flags == 0, "outputs during reset in traffic");
      @(negedge clk);
    end
    reset_model();
    issue_budget = 0;
    rst_n = 1'b1;
    run(10);
    credit_total = 0;
    released_total = 0;
    log_skipped = 0;
    log_received = 0;
    expected_granules = 0;
    expected_ondie = 0;
    expected_corrected = 0;
    expected_poisoned = 0;
    expected_symbols = 0;
    expected_protocol = 0;
    counted_granules = 0;
    counted_ondie = 0;
    counted_corrected = 0;
    counted_poisoned = 0;
    counted_symbols = 0;
    counted_protocol = 0;
    counted_log_dropped = 0;
    flags_seen = '0;
    streaming(1000);
    drain();
    check_totals("after reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "ecc_channel smoke test failed");
    end
    $finish;
  end

endmodule
