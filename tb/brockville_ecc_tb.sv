`timescale 1ns/1ps

// Self-checking top-level testbench of Brockville-ECC. A controller model per
// channel issues tags against its credits and returns granules on both
// pseudo-channels; a scoreboard checks every released granule, and an
// AXI4-Lite master checks the register file, counters, error log and BIST.
// The run is chosen with +test=NAME, and every check works from the ports.
module brockville_ecc_tb;
  import rs36_reference_pkg::*;

  // Register map
  localparam logic [15:0] ADDR_ID              = 16'h0000;
  localparam logic [15:0] ADDR_MODE            = 16'h0004;
  localparam logic [15:0] ADDR_PROTOCOL_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_BIST_CONTROL    = 16'h0010;
  localparam logic [15:0] ADDR_BIST_STATUS     = 16'h0014;
  localparam logic [15:0] ADDR_BIST_FAIL       = 16'h0018;
  localparam logic [15:0] ADDR_BIST_FAIL_LOG   = 16'h001C;
  localparam logic [15:0] ADDR_LOG_STATUS      = 16'h0020;
  localparam logic [15:0] ADDR_LOG_DROPPED     = 16'h0024;
  localparam logic [15:0] ADDR_LOG_DATA0       = 16'h0030;
  localparam logic [15:0] ADDR_LOG_DATA1       = 16'h0034;
  localparam logic [15:0] ADDR_LOG_DATA2       = 16'h0038;
  localparam logic [15:0] ADDR_LOG_DATA3       = 16'h003C;
  localparam logic [15:0] ADDR_COUNTERS        = 16'h0100;

  localparam logic [31:0] ID_VALUE    = 32'h4245_4343;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // Counter order in the register map
  localparam int COUNTER_GRANULES = 0;
  localparam int COUNTER_ONDIE    = 1;
  localparam int COUNTER_PROTOCOL = 5;

  // PROTOCOL_STATUS flags of one channel, shifted by the channel number
  localparam logic [3:0] FLAG_PARITY    = 4'b0001;
  localparam logic [3:0] FLAG_RANGE     = 4'b0010;
  localparam logic [3:0] FLAG_DUPLICATE = 4'b0100;
  localparam logic [3:0] FLAG_NOT_READY = 4'b1000;

  localparam int ENTRIES      = 128;
  localparam int RESET_CYCLES = 32;
  localparam int QUIET_AFTER  = 16;
  localparam int LATENCY      = 12;
  localparam int NEVER        = 32'h7FFF_FFFF;
  localparam int RING         = 1 << 16;
  localparam int AXI_TIMEOUT  = 400;

  localparam int ERRORS_NONE     = 0;
  localparam int ERRORS_ONE      = 1;
  localparam int ERRORS_TWO      = 2;
  localparam int ERRORS_UPTO_TWO = 3;
  localparam int ERRORS_ANY      = 4;
  localparam int ERRORS_SOME     = 5;

  localparam int SEVERITY_ZERO = 0;
  localparam int SEVERITY_LOW  = 1;
  localparam int SEVERITY_ANY  = 2;

  localparam int DIRECT_LEGAL = 0;
  localparam int DIRECT_DROP  = 1;
  localparam int WHEN_READY     = 0;
  localparam int WHEN_NOT_READY = 1;
  localparam int WHEN_AT_CYCLE  = 2;

  typedef struct packed {
    logic [287:0] codeword;
    logic [1:0]   severity;
    decode_t      result;
  } stimulus_t;

  // Clocks: axi_clk toggles at every rising edge of clk
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Design ports
  logic         rst_core_n = 1'b0;
  logic         rst_axi_n = 1'b0;
  logic         ing_valid    [4][2];
  logic [287:0] ing_codeword [4][2];
  logic [1:0]   ing_severity [4][2];
  logic [7:0]   ing_tag      [4][2];
  wire          ing_ready    [4];
  wire  [1:0]   ing_release  [4];
  wire          egr_valid    [4][2];
  wire  [255:0] egr_data     [4][2];
  wire  [7:0]   egr_tag      [4][2];
  wire  [1:0]   egr_status   [4][2];
  logic         egr_ready    [4];

  logic [15:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [15:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;
  logic         axi_rready = 1'b0;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  wire  [39:0]  scan_out;

  brockville_ecc dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .ing_ch0_pc0_valid(ing_valid[0][0]),
    .ing_ch0_pc0_codeword(ing_codeword[0][0]),
    .ing_ch0_pc0_severity(ing_severity[0][0]),
    .ing_ch0_pc0_tag(ing_tag[0][0]),
    .ing_ch0_pc1_valid(ing_valid[0][1]),
    .ing_ch0_pc1_codeword(ing_codeword[0][1]),
    .ing_ch0_pc1_severity(ing_severity[0][1]),
    .ing_ch0_pc1_tag(ing_tag[0][1]),
    .ing_ch0_ready(ing_ready[0]),
    .ing_ch0_release(ing_release[0]),
    .ing_ch1_pc0_valid(ing_valid[1][0]),
    .ing_ch1_pc0_codeword(ing_codeword[1][0]),
    .ing_ch1_pc0_severity(ing_severity[1][0]),
    .ing_ch1_pc0_tag(ing_tag[1][0]),
    .ing_ch1_pc1_valid(ing_valid[1][1]),
    .ing_ch1_pc1_codeword(ing_codeword[1][1]),
    .ing_ch1_pc1_severity(ing_severity[1][1]),
    .ing_ch1_pc1_tag(ing_tag[1][1]),
    .ing_ch1_ready(ing_ready[1]),
    .ing_ch1_release(ing_release[1]),
    .ing_ch2_pc0_valid(ing_valid[2][0]),
    .ing_ch2_pc0_codeword(ing_codeword[2][0]),
    .ing_ch2_pc0_severity(ing_severity[2][0]),
    .ing_ch2_pc0_tag(ing_tag[2][0]),
    .ing_ch2_pc1_valid(ing_valid[2][1]),
    .ing_ch2_pc1_codeword(ing_codeword[2][1]),
    .ing_ch2_pc1_severity(ing_severity[2][1]),
    .ing_ch2_pc1_tag(ing_tag[2][1]),
    .ing_ch2_ready(ing_ready[2]),
    .ing_ch2_release(ing_release[2]),
    .ing_ch3_pc0_valid(ing_valid[3][0]),
    .ing_ch3_pc0_codeword(ing_codeword[3][0]),
    .ing_ch3_pc0_severity(ing_severity[3][0]),
    .ing_ch3_pc0_tag(ing_tag[3][0]),
    .ing_ch3_pc1_valid(ing_valid[3][1]),
    .ing_ch3_pc1_codeword(ing_codeword[3][1]),
    .ing_ch3_pc1_severity(ing_severity[3][1]),
    .ing_ch3_pc1_tag(ing_tag[3][1]),
    .ing_ch3_ready(ing_ready[3]),
    .ing_ch3_release(ing_release[3]),
    .egr_ch0_lane0_valid(egr_valid[0][0]),
    .egr_ch0_lane0_data(egr_data[0][0]),
    .egr_ch0_lane0_tag(egr_tag[0][0]),
    .egr_ch0_lane0_status(egr_status[0][0]),
    .egr_ch0_lane1_valid(egr_valid[0][1]),
    .egr_ch0_lane1_data(egr_data[0][1]),
    .egr_ch0_lane1_tag(egr_tag[0][1]),
    .egr_ch0_lane1_status(egr_status[0][1]),
    .egr_ch0_ready(egr_ready[0]),
    .egr_ch1_lane0_valid(egr_valid[1][0]),
    .egr_ch1_lane0_data(egr_data[1][0]),
    .egr_ch1_lane0_tag(egr_tag[1][0]),
    .egr_ch1_lane0_status(egr_status[1][0]),
    .egr_ch1_lane1_valid(egr_valid[1][1]),
    .egr_ch1_lane1_data(egr_data[1][1]),
    .egr_ch1_lane1_tag(egr_tag[1][1]),
    .egr_ch1_lane1_status(egr_status[1][1]),
    .egr_ch1_ready(egr_ready[1]),
    .egr_ch2_lane0_valid(egr_valid[2][0]),
    .egr_ch2_lane0_data(egr_data[2][0]),
    .egr_ch2_lane0_tag(egr_tag[2][0]),
    .egr_ch2_lane0_status(egr_status[2][0]),
    .egr_ch2_lane1_valid(egr_valid[2][1]),
    .egr_ch2_lane1_data(egr_data[2][1]),
    .egr_ch2_lane1_tag(egr_tag[2][1]),
    .egr_ch2_lane1_status(egr_status[2][1]),
    .egr_ch2_ready(egr_ready[2]),
    .egr_ch3_lane0_valid(egr_valid[3][0]),
    .egr_ch3_lane0_data(egr_data[3][0]),
    .egr_ch3_lane0_tag(egr_tag[3][0]),
    .egr_ch3_lane0_status(egr_status[3][0]),
    .egr_ch3_lane1_valid(egr_valid[3][1]),
    .egr_ch3_lane1_data(egr_data[3][1]),
    .egr_ch3_lane1_tag(egr_tag[3][1]),
    .egr_ch3_lane1_status(egr_status[3][1]),
    .egr_ch3_ready(egr_ready[3]),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name = "workload";
  int    cycle = 0;
  int    cycle_budget = 20000;
  int    failures = 0;
  bit    running = 1'b0;
  bit    checking = 1'b0;
  bit    verbose = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures == 20) begin
      $display("BENCH FAIL: stopping after %0d errors", failures);
      $finish;
    end
  endfunction

  // Reset state as the bench drives it
  bit  core_reset = 1'b1;
  bit  core_cleared = 1'b0;
  int  core_assert_cycle = 0;
  int  core_release_cycle = 0;
  real core_release_time = 0.0;
  bit  ready_seen [4];
  int  first_ready_cycle [4];
  int  timestamp_base = 0;

  bit  axi_reset = 1'b1;
  int  axi_assert_cycle = 0;
  real axi_release_time = 0.0;

  // Channel knobs
  bit  issue_on [4];
  bit  manual [4];
  int  valid_pct [4][2];
  int  delay_max [4][2];
  bit  reorder [4];
  int  ready_pct [4];
  int  pending_limit [4];
  int  parity_gate [4];
  int  interval [4];
  int  error_profile [4];
  int  severity_profile [4];
  bit  use_vectors [4];

  // Controller model
  int  issued [4];
  int  credits [4];
  int  returned [4];
  int  filled [4];
  int  accepted [4];
  int  released [4];
  int  last_present [4];
  int  last_pc [4];
  int  pending_count [4][2];
  int  pending_issue_number [4][2][64];
  int  pending_due [4][2][64];

  // Directed presentations
  bit         direct_request [4][2];
  int         direct_kind [4][2];
  int         direct_when [4][2];
  int         direct_at [4][2];
  logic [7:0] direct_tag [4][2];
  int         direct_issue_number [4][2];
  stimulus_t  direct_stimulus [4][2];
  logic [3:0] direct_flags [4][2];

  // Scoreboard by issue number (tag = issue number mod ENTRIES). A credit comes back
  // when the entry is read into the output FIFO, so the next use of a tag can
  // be presented while the previous one still waits at egress. Index 0 holds
  // the outcome under the old mode and 1 under the new one while a MODE write
  // is in flight.
  bit           board_live [4][512];
  bit           board_seen [4][512];
  int           board_seen_cycle [4][512];
  logic [255:0] board_data [4][512][2];
  logic [1:0]   board_status [4][512][2];
  logic [2:0]   board_symbols [4][512][2];
  logic [1:0]   board_severity [4][512];
  bit           board_dual [4][512];
  int           board_write [4][512];
  int           board_cycle [4][512];
  int           board_gid [4][512];
  int           last_reference [4];

  // Expected log records by granule id
  logic [44:0] ring_record [RING][2];
  bit          ring_dual [RING];
  int          ring_write [RING];
  int          ring_cycle [RING];
  logic [7:0]  ring_tag [RING];
  int          ring_choice [RING];
  int          next_gid = 0;
  int          record_queue [8][$];

  // Egress hold check
  bit           hold_expected [4];
  bit           previous_valid [4][2];
  logic [255:0] previous_data [4][2];
  logic [7:0]   previous_tag [4][2];
  logic [1:0]   previous_status [4][2];
  int           last_transfer [4];

  // Counter tallies: lo and hi bound the counts of the granules already
  // released, tally_accepted holds everything presented so far
  longint tally_lo [4][6];
  longint tally_hi [4][6];
  longint tally_accepted [4][6];
  longint snapshot_sum [4][6];
  longint snapshot_floor [4][6];
  longint snapshot_ceiling [4][6];

  longint records_offered = 0;
  longint records_read = 0;
  longint records_dropped = 0;
  longint granules_checked = 0;
  longint records_checked = 0;
  longint record_delay_max = -1000;
  longint record_delay_min = 1000;
  longint last_timestamp = -1;
  logic [15:0] flags_expected = '0;
  bit     seen_pair [8];

  // Pseudo-channel order of each channel's records while both places wait
  bit     order_check = 1'b0;
  int     order_until = 0;
  int     order_last_pc [4];

  // Figures
  bit     measuring = 1'b0;
  int     max_latency = 0;
  longint measured_granules = 0;
  int     first_egress = -1;
  int     last_egress = -1;
  int     channel_last_egress [4] = '{-1, -1, -1, -1};
  bit     channel_last_single [4];
  int     channel_short_cycles [4] = '{0, 0, 0, 0};
  int     latency_probe [4];

  // Correction modes, with the handshake and response cycles of each MODE write
  logic [1:0] mode_now [4];
  logic [1:0] mode_next [4];
  bit         mode_pending = 1'b0;
  int         mode_write_id = 0;
  int         write_handshake [1024];
  int         write_response [1024];

  // AXI monitor
  int         writes_open = 0;
  int         reads_open = 0;
  bit         b_waiting = 1'b0;
  bit         r_waiting = 1'b0;
  logic [1:0] b_held_resp;
  logic [1:0] r_held_resp;
  logic [31:0] r_held_data;
  logic [15:0] read_address_open;

  // BIST observation
  bit  bist_watch = 1'b0;
  int  ready_low_run [4];
  int  ready_low_longest [4];
  int  ready_fall [4];
  int  bist_ready_delay [4];

  // Reference vectors
  logic [611:0] vectors [1024];
  int  vector_list [4][256];
  int  vector_next [4];
  int  vector_budget [4];

  function automatic logic [7:0] tag_of(input int issue_number);
    return 8'(issue_number % ENTRIES);
  endfunction

  // Stimulus

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int k = 0; k < 8; k++) data[32*k +: 32] = $urandom;
    return data;
  endfunction

  function automatic int pick_error_count(input int profile);
    int draw;
    case (profile)
      ERRORS_NONE:     return 0;
      ERRORS_ONE:      return 1;
      ERRORS_TWO:      return 2;
      ERRORS_UPTO_TWO: return $urandom_range(2, 0);
      ERRORS_SOME:     return $urandom_range(2, 1);
      default: begin
        draw = $urandom_range(99, 0);
        if (draw < 20) return 0;
        if (draw < 40) return 1;
        if (draw < 65) return 2;
        if (draw < 80) return 3;
        if (draw < 90) return 4;
        return $urandom_range(8, 5);
      end
    endcase
  endfunction

  function automatic logic [1:0] pick_severity(input int profile);
    case (profile)
      SEVERITY_ZERO: return 2'b00;
      SEVERITY_LOW:  return 2'($urandom_range(1, 0));
      default:       return 2'($urandom_range(3, 0));
    endcase
  endfunction

  // With two errors or fewer the outcome is known from the injection, which
  // saves the full decode on the busy runs; a share is still decoded as a check.
  function automatic stimulus_t make_random_stimulus(input int errors_profile, input int severities_profile);
    stimulus_t  stimulus;
    logic [287:0] clean;
    int         count;
    int         position [8];
    logic [7:0] value [8];
    bit         again;
    decode_t    check;

    clean = encode(random_data());
    count = pick_error_count(errors_profile);
    for (int i = 0; i < count; i++) begin
      do begin
        position[i] = $urandom_range(35, 0);
        again = 1'b0;
        for (int k = 0; k < i; k++) if (position[k] == position[i]) again = 1'b1;
      end while (again);
      value[i] = 8'($urandom_range(255, 1));
    end

    stimulus.codeword = clean;
    for (int i = 0; i < count; i++) stimulus.codeword[8*position[i] +: 8] ^= value[i];
    stimulus.severity = pick_severity(severities_profile);

    if (count <= 2) begin
      stimulus.result = '0;
      stimulus.result.corrected = clean;
      stimulus.result.verdict = 2'(count);
      if (count == 2 && position[1] < position[0]) begin
        position[2] = position[0];
        position[0] = position[1];
        position[1] = position[2];
        value[2] = value[0];
        value[0] = value[1];
        value[1] = value[2];
      end
      if (count >= 1) begin
        stimulus.result.position0 = 6'(position[0]);
        stimulus.result.value0 = value[0];
      end
      if (count == 2) begin
        stimulus.result.position1 = 6'(position[1]);
        stimulus.result.value1 = value[1];
      end
      if ($urandom_range(15, 0) == 0) begin
        check = decode(stimulus.codeword);
        if (check != stimulus.result) fail("testbench decoder disagrees with the injected errors");
      end
    end else begin
      stimulus.result = decode(stimulus.codeword);
    end
    return stimulus;
  endfunction

  function automatic stimulus_t vector_stimulus(input int index);
    stimulus_t stimulus;
    stimulus.codeword = vectors[index][611:324];
    stimulus.severity = vectors[index][321:320];
    stimulus.result = decode(stimulus.codeword);
    return stimulus;
  endfunction

  function automatic stimulus_t next_stimulus(input int c);
    int index;
    if (!use_vectors[c]) return make_random_stimulus(error_profile[c], severity_profile[c]);
    index = vector_list[c][vector_next[c]];
    vector_next[c]++;
    if (mode_pending || mode_now[c] != vectors[index][317:316])
      fail($sformatf("testbench: vector %0d needs mode %0d on channel %0d", index, vectors[index][317:316], c));
    return vector_stimulus(index);
  endfunction

  // Correction-mode window of a granule: the old mode is allowed up to the
  // write's response, the new one from its address handshake
  function automatic bit mode_allowed(input int write_id, input int presented, input int which);
    if (which == 0) return presented <= write_response[write_id % 1024];
    return presented >= write_handshake[write_id % 1024];
  endfunction

  function automatic void commit_mode();
    if (mode_pending && write_response[mode_write_id % 1024] != NEVER && cycle > write_response[mode_write_id % 1024]) begin
      for (int c = 0; c < 4; c++) mode_now[c] = mode_next[c];
      mode_pending = 1'b0;
    end
  endfunction

  // Presentation of a granule that passes the input checks
  function automatic void present(input int c, input int pc, input int issue_number, input stimulus_t stimulus);
    outcome_t   outcome [2];
    logic [1:0] modes [2];
    int         gid;
    int         slot;
    int         worst;
    int         entry;
    logic [7:0] tag;

    tag = tag_of(issue_number);
    entry = issue_number % 512;

    ing_valid[c][pc] = 1'b1;
    ing_codeword[c][pc] = stimulus.codeword;
    ing_severity[c][pc] = stimulus.severity;
    ing_tag[c][pc] = tag;
    last_present[c] = cycle;

    if (board_live[c][entry]) fail($sformatf("testbench: channel %0d issue_number %0d presented twice", c, issue_number));
    modes[0] = mode_now[c];
    modes[1] = mode_pending ? mode_next[c] : mode_now[c];
    for (int k = 0; k < 2; k++) outcome[k] = merge(stimulus.codeword, stimulus.result, stimulus.severity, modes[k], pc[0], tag);

    board_live[c][entry] = 1'b1;
    board_seen[c][entry] = 1'b0;
    board_severity[c][entry] = stimulus.severity;
    board_dual[c][entry] = modes[0] != modes[1];
    board_write[c][entry] = mode_write_id;
    board_cycle[c][entry] = cycle;
    for (int k = 0; k < 2; k++) begin
      board_data[c][entry][k] = outcome[k].data;
      board_status[c][entry][k] = outcome[k].status;
      board_symbols[c][entry][k] = outcome[k].symbols;
    end
    accepted[c]++;

    tally_accepted[c][0] += 1;
    tally_accepted[c][1] += (stimulus.severity == 2'b01);
    tally_accepted[c][2] += (outcome[0].status == STATUS_CORRECTED || outcome[1].status == STATUS_CORRECTED);
    tally_accepted[c][3] += (outcome[0].status == STATUS_POISONED || outcome[1].status == STATUS_POISONED);
    worst = (outcome[0].symbols > outcome[1].symbols) ? outcome[0].symbols : outcome[1].symbols;
    tally_accepted[c][4] += worst;

    gid = next_gid;
    next_gid++;
    slot = gid % RING;
    board_gid[c][entry] = gid;
    ring_record[slot][0] = outcome[0].record;
    ring_record[slot][1] = outcome[1].record;
    ring_dual[slot] = board_dual[c][entry];
    ring_write[slot] = mode_write_id;
    ring_cycle[slot] = cycle;
    ring_tag[slot] = tag;
    ring_choice[slot] = 0;
    if (outcome[0].status != STATUS_CLEAN || outcome[1].status != STATUS_CLEAN) begin
      record_queue[2*c + pc].push_back(gid);
      if (record_queue[2*c + pc].size() > 4000) void'(record_queue[2*c + pc].pop_front());
    end
  endfunction

  // Presentation of a granule that the input checks must drop
  function automatic void present_drop(input int c, input int pc, input logic [7:0] tag, input stimulus_t stimulus, input logic [3:0] flags);
    ing_valid[c][pc] = 1'b1;
    ing_codeword[c][pc] = stimulus.codeword;
    ing_severity[c][pc] = stimulus.severity;
    ing_tag[c][pc] = tag;
    tally_lo[c][COUNTER_PROTOCOL] += 1;
    tally_hi[c][COUNTER_PROTOCOL] += 1;
    tally_accepted[c][COUNTER_PROTOCOL] += 1;
    for (int k = 0; k < 4; k++) if (flags[k]) flags_expected[4*k + c] = 1'b1;
  endfunction

  // Controller state after a core reset
  function automatic void clear_core_state();
    for (int c = 0; c < 4; c++) begin
      issued[c] = 0;
      credits[c] = ENTRIES;
      returned[c] = 0;
      filled[c] = 0;
      accepted[c] = 0;
      released[c] = 0;
      last_reference[c] = 0;
      last_transfer[c] = cycle;
      hold_expected[c] = 1'b0;
      latency_probe[c] = -1;
      for (int pc = 0; pc < 2; pc++) begin
        pending_count[c][pc] = 0;
        direct_request[c][pc] = 1'b0;
      end
      for (int t = 0; t < 512; t++) board_live[c][t] = 1'b0;
      for (int k = 0; k < 6; k++) begin
        tally_lo[c][k] = 0;
        tally_hi[c][k] = 0;
        tally_accepted[c][k] = 0;
        snapshot_sum[c][k] = 0;
      end
      mode_now[c] = 2'd0;
      mode_next[c] = 2'd0;
    end
    for (int q = 0; q < 8; q++) record_queue[q].delete();
    records_offered = 0;
    records_read = 0;
    records_dropped = 0;
    last_timestamp = -1;
    flags_expected = '0;
    mode_pending = 1'b0;
    mode_write_id++;
    write_handshake[mode_write_id % 1024] = NEVER;
    write_response[mode_write_id % 1024] = NEVER;
    core_cleared = 1'b1;
  endfunction

  // Egress

  function automatic void note_visible(input int c, input int lane);
    int entry;
    entry = (released[c] + lane) % 512;
    if (board_live[c][entry] && !board_seen[c][entry] && egr_tag[c][lane] == tag_of(released[c] + lane)) begin
      board_seen[c][entry] = 1'b1;
      board_seen_cycle[c][entry] = cycle;
    end
  endfunction

  function automatic void accept_lane(input int c, input int lane);
    logic [7:0] tag;
    logic [7:0] expected;
    bit         allowed [2];
    bit         match [2];
    int         chosen;
    int         reference;
    int         latency;
    int         slot;
    longint     value [2][5];
    int         entry;

    tag = egr_tag[c][lane];
    expected = tag_of(released[c]);
    entry = released[c] % 512;
    if (tag !== expected) begin
      fail($sformatf("channel %0d lane %0d: released tag %0d, expected tag %0d next in order", c, lane, tag, expected));
      return;
    end
    if (!board_live[c][entry]) begin
      fail($sformatf("channel %0d lane %0d: released tag %0d, which was never accepted", c, lane, tag));
      return;
    end

    allowed[0] = !board_dual[c][entry] || mode_allowed(board_write[c][entry], board_cycle[c][entry], 0);
    allowed[1] = board_dual[c][entry] && mode_allowed(board_write[c][entry], board_cycle[c][entry], 1);
    for (int k = 0; k < 2; k++)
      match[k] = allowed[k] && egr_data[c][lane] == board_data[c][entry][k] && egr_status[c][lane] == board_status[c][entry][k];
    if (!match[0] && !match[1]) begin
      if (egr_status[c][lane] != board_status[c][entry][0])
        fail($sformatf("channel %0d tag %0d: status %b, expected %b%s", c, tag, egr_status[c][lane], board_status[c][entry][0],
                       board_dual[c][entry] ? $sformatf(" or %b (mode change)", board_status[c][entry][1]) : ""));
      else
        fail($sformatf("channel %0d tag %0d: data %h, expected %h", c, tag, egr_data[c][lane], board_data[c][entry][0]));
    end

    for (int k = 0; k < 2; k++) begin
      value[k][0] = 1;
      value[k][1] = (board_severity[c][entry] == 2'b01);
      value[k][2] = (board_status[c][entry][k] == STATUS_CORRECTED);
      value[k][3] = (board_status[c][entry][k] == STATUS_POISONED);
      value[k][4] = board_symbols[c][entry][k];
    end
    chosen = (match[0] && match[1]) ? 3 : (match[1] ? 2 : 1);
    for (int n = 0; n < 5; n++) begin
      if (chosen == 3) begin
        tally_lo[c][n] += (value[0][n] < value[1][n]) ? value[0][n] : value[1][n];
        tally_hi[c][n] += (value[0][n] > value[1][n]) ? value[0][n] : value[1][n];
      end else begin
        tally_lo[c][n] += value[chosen - 1][n];
        tally_hi[c][n] += value[chosen - 1][n];
      end
    end
    slot = board_gid[c][entry] % RING;
    ring_choice[slot] = chosen;
    if (egr_status[c][lane] != STATUS_CLEAN) records_offered++;

    reference = (board_cycle[c][entry] > last_reference[c]) ? board_cycle[c][entry] : last_reference[c];
    last_reference[c] = reference;
    latency = board_seen_cycle[c][entry] - reference;
    if (measuring && latency > max_latency) max_latency = latency;
    if (latency_probe[c] == int'(tag)) begin
      if (latency != LATENCY)
        fail($sformatf("channel %0d tag %0d: head-of-line latency %0d cycles, specified %0d", c, tag, latency, LATENCY));
      latency_probe[c] = -1;
    end

    board_live[c][entry] = 1'b0;
    released[c]++;
    granules_checked++;
  endfunction

  function automatic void egress_step(input int c);
    bit valid0;
    bit valid1;
    valid0 = egr_valid[c][0];
    valid1 = egr_valid[c][1];

    egr_ready[c] = $urandom_range(99, 0) < ready_pct[c];
    if (!checking || (core_reset && core_cleared)) begin
      hold_expected[c] = 1'b0;
      return;
    end

    if (valid1 && !valid0) fail($sformatf("channel %0d: lane 1 valid without lane 0", c));
    if (hold_expected[c] && !core_reset) begin
      for (int lane = 0; lane < 2; lane++)
        if (egr_valid[c][lane] !== previous_valid[c][lane] || egr_tag[c][lane] !== previous_tag[c][lane]
            || egr_status[c][lane] !== previous_status[c][lane] || egr_data[c][lane] !== previous_data[c][lane])
          fail($sformatf("channel %0d lane %0d: egress changed while egr_ch%0d_ready was low", c, lane, c));
    end

    if (valid0) note_visible(c, 0);
    if (valid1) note_visible(c, 1);
    if (valid0 && egr_ready[c]) begin
      accept_lane(c, 0);
      if (valid1) accept_lane(c, 1);
      last_transfer[c] = cycle;
      if (measuring) begin
        if (first_egress < 0) first_egress = cycle;
        last_egress = cycle;
        measured_granules += valid1 ? 2 : 1;
        if (channel_last_egress[c] >= 0 && (cycle != channel_last_egress[c] + 1 || channel_last_single[c]))
          channel_short_cycles[c]++;
        channel_last_egress[c] = cycle;
        channel_last_single[c] = !valid1;
      end
    end

    hold_expected[c] = valid0 && !egr_ready[c];
    for (int lane = 0; lane < 2; lane++) begin
      previous_valid[c][lane] = egr_valid[c][lane];
      previous_tag[c][lane] = egr_tag[c][lane];
      previous_status[c][lane] = egr_status[c][lane];
      previous_data[c][lane] = egr_data[c][lane];
    end
  endfunction

  // Credits come back in tag order, never for an entry that has not been filled
  function automatic void credit_step(input int c, input logic [1:0] count);
    if (count > 2'd2) fail($sformatf("channel %0d: ing_ch%0d_release is %0d", c, c, count));
    credits[c] += count;
    returned[c] += count;
    if (credits[c] > ENTRIES) fail($sformatf("channel %0d: more credits returned than entries in use", c));
    while (filled[c] < released[c] || (filled[c] < issued[c] && board_live[c][filled[c] % 512])) filled[c]++;
    if (returned[c] > filled[c])
      fail($sformatf("channel %0d: credit returned for tag %0d before it was filled", c, tag_of(returned[c] - 1)));
  endfunction

  function automatic void remove_pending(input int c, input int pc, input int index);
    for (int k = index; k < pending_count[c][pc] - 1; k++) begin
      pending_issue_number[c][pc][k] = pending_issue_number[c][pc][k + 1];
      pending_due[c][pc][k] = pending_due[c][pc][k + 1];
    end
    pending_count[c][pc]--;
  endfunction

  function automatic void ingress_step(input int c, input bit ready_now);
    bit  used [2];
    int  pc;
    int  choice;
    int  candidates;
    int  issue_number;
    logic [7:0] tag;

    for (int p = 0; p < 2; p++) begin
      used[p] = 1'b0;
      if (direct_request[c][p] && direct_when[c][p] == WHEN_AT_CYCLE) begin
        if (cycle < direct_at[c][p]) continue;
        if (cycle > direct_at[c][p] || !ready_now) begin
          fail($sformatf("testbench: channel %0d pseudo-channel %0d could not present in cycle %0d", c, p, direct_at[c][p]));
          direct_request[c][p] = 1'b0;
          continue;
        end
        present(c, p, direct_issue_number[c][p], direct_stimulus[c][p]);
        direct_request[c][p] = 1'b0;
        used[p] = 1'b1;
      end else if (direct_request[c][p] && ((direct_when[c][p] == WHEN_READY) == ready_now)) begin
        if (direct_kind[c][p] == DIRECT_LEGAL) present(c, p, direct_issue_number[c][p], direct_stimulus[c][p]);
        else present_drop(c, p, direct_tag[c][p], direct_stimulus[c][p], direct_flags[c][p]);
        direct_request[c][p] = 1'b0;
        used[p] = 1'b1;
      end
    end
    if (manual[c]) return;

    // issue in tag order against the credits
    while (issue_on[c] && credits[c] > 0) begin
      tag = tag_of(issued[c]);
      pc = tag[0];
      if (pending_count[c][pc] >= pending_limit[c]) break;
      if (use_vectors[c] && vector_budget[c] <= 0) break;
      if (use_vectors[c]) vector_budget[c]--;
      pending_issue_number[c][pc][pending_count[c][pc]] = issued[c];
      pending_due[c][pc][pending_count[c][pc]] = cycle + $urandom_range(delay_max[c][pc], 0);
      pending_count[c][pc]++;
      issued[c]++;
      credits[c]--;
    end

    if (!ready_now) return;
    if (parity_gate[c] == 1 && cycle % 2 != 0) return;
    if (parity_gate[c] == 2 && cycle % 2 != 1) return;
    for (int n = 0; n < 2; n++) begin
      // paced channels alternate between the pseudo-channels, as the tags do
      int p;
      p = (interval[c] > 0) ? (last_pc[c] ^ n ^ 1) : n;
      if (used[p] || pending_count[c][p] == 0) continue;
      if (interval[c] > 0 && cycle - last_present[c] < interval[c]) continue;
      if ($urandom_range(99, 0) >= valid_pct[c][p]) continue;
      choice = -1;
      if (reorder[c]) begin
        candidates = 0;
        for (int k = 0; k < pending_count[c][p]; k++)
          if (pending_due[c][p][k] <= cycle) begin
            candidates++;
            if ($urandom_range(candidates - 1, 0) == 0) choice = k;
          end
      end else if (pending_due[c][p][0] <= cycle) begin
        choice = 0;
      end
      if (choice < 0) continue;
      issue_number = pending_issue_number[c][p][choice];
      remove_pending(c, p, choice);
      present(c, p, issue_number, next_stimulus(c));
      last_pc[c] = p;
    end
  endfunction

  // Port checks while a reset is in effect
  function automatic void reset_port_checks();
    if (core_reset && cycle >= core_assert_cycle + QUIET_AFTER) begin
      for (int c = 0; c < 4; c++) begin
        if (ing_ready[c] !== 1'b0) fail($sformatf("ing_ch%0d_ready high during core reset", c));
        if (ing_release[c] !== 2'd0) fail($sformatf("ing_ch%0d_release not zero during core reset", c));
        if (egr_valid[c][0] !== 1'b0 || egr_valid[c][1] !== 1'b0) fail($sformatf("egress of channel %0d valid during core reset", c));
      end
    end
    if (!core_reset) begin
      for (int c = 0; c < 4; c++) begin
        if (!ready_seen[c] && ing_ready[c] === 1'b1) begin
          ready_seen[c] = 1'b1;
          first_ready_cycle[c] = cycle;
          if ($realtime - period_ns / 2.0 - core_release_time > 8.0 * period_ns + 0.001)
            fail($sformatf("ing_ch%0d_ready rose %0.1f cycles after rst_core_n, more than 8", c,
                           ($realtime - period_ns / 2.0 - core_release_time) / period_ns));
        end
        if (!ready_seen[c] && $realtime - core_release_time > 12.0 * period_ns)
          if (cycle == core_release_cycle + 12) fail($sformatf("ing_ch%0d_ready did not rise after the core reset", c));
      end
    end
  endfunction

  // AXI4-Lite monitor, at the point just before each rising edge of axi_clk
  function automatic void axi_monitor();
    bit aw;
    bit w;
    bit ar;
    bit b;
    bit r;
    aw = axi_awvalid && axi_awready;
    w = axi_wvalid && axi_wready;
    ar = axi_arvalid && axi_arready;
    b = axi_bvalid && axi_bready;
    r = axi_rvalid && axi_rready;

    if (axi_reset) begin
      writes_open = 0;
      reads_open = 0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      if (cycle >= axi_assert_cycle + 8 && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
        fail("axi_bvalid or axi_rvalid high during AXI reset");
      return;
    end

    if (aw != w) fail("write address and write data were not taken together");
    if (core_reset && cycle >= core_assert_cycle + QUIET_AFTER && (aw || ar)) fail("AXI access accepted during core reset");
    if (b_waiting && (axi_bvalid !== 1'b1 || axi_bresp !== b_held_resp)) fail("write response changed before it was taken");
    if (r_waiting && (axi_rvalid !== 1'b1 || axi_rresp !== r_held_resp || axi_rdata !== r_held_data))
      fail("read response changed before it was taken");
    if (axi_bvalid && writes_open == 0) fail("axi_bvalid without an open write");
    if (axi_rvalid && reads_open == 0) fail("axi_rvalid without an open read");
    if (b) writes_open--;
    if (r) reads_open--;
    if (aw) writes_open++;
    if (ar) reads_open++;
    b_waiting = axi_bvalid && !axi_bready;
    r_waiting = axi_rvalid && !axi_rready;
    b_held_resp = axi_bresp;
    r_held_resp = axi_rresp;
    r_held_data = axi_rdata;
  endfunction

  // One bench step per core cycle, at the falling edge of clk
  always @(negedge clk) begin
    if (running) begin
      if (core_reset && !core_cleared && cycle >= core_assert_cycle + QUIET_AFTER) clear_core_state();
      commit_mode();
      if (checking) begin
        reset_port_checks();
        if (!axi_clk && !test_mode) axi_monitor();
      end

      for (int c = 0; c < 4; c++) begin
        for (int p = 0; p < 2; p++) ing_valid[c][p] = 1'b0;
        egress_step(c);
        if (bist_watch) begin
          if (ing_ready[c] === 1'b0) ready_low_run[c]++;
          else ready_low_run[c] = 0;
          if (ing_ready[c] === 1'b0 && ready_fall[c] < 0) ready_fall[c] = cycle;
          if (ready_low_run[c] > ready_low_longest[c]) ready_low_longest[c] = ready_low_run[c];
        end
        if (!core_reset && checking) begin
          credit_step(c, ing_release[c]);
          ingress_step(c, ing_ready[c] === 1'b1);
          if (board_live[c][released[c] % 512] && ready_pct[c] > 0 && cycle - last_transfer[c] > 1500)
            fail($sformatf("channel %0d: no release for 1500 cycles with tag %0d waiting (watchdog)", c, tag_of(released[c])));
          if (!board_live[c][released[c] % 512]) last_transfer[c] = cycle;
        end
      end

      if (cycle > cycle_budget) begin
        $display("BENCH FAIL cycle %0d: watchdog, run exceeded its budget of %0d cycles", cycle, cycle_budget);
        $finish;
      end
    end
  end

  // Reset drive

  function automatic void assert_core_reset();
    rst_core_n = 1'b0;
    core_reset = 1'b1;
    core_cleared = 1'b0;
    core_assert_cycle = cycle;
  endfunction

  function automatic void release_core_reset();
    if (!core_cleared) clear_core_state();
    rst_core_n = 1'b1;
    core_reset = 1'b0;
    core_release_cycle = cycle;
    core_release_time = $realtime;
    timestamp_base = cycle;
    for (int c = 0; c < 4; c++) ready_seen[c] = 1'b0;
  endfunction

  function automatic void assert_axi_reset();
    rst_axi_n = 1'b0;
    axi_reset = 1'b1;
    axi_assert_cycle = cycle;
  endfunction

  function automatic void release_axi_reset();
    rst_axi_n = 1'b1;
    axi_reset = 1'b0;
    axi_release_time = $realtime;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(ready_seen[0] && ready_seen[1] && ready_seen[2] && ready_seen[3])) begin
      @(negedge clk);
      waited++;
      if (waited > 100) begin
        fail("ing_chN_ready did not rise after the core reset");
        return;
      end
    end
  endtask

  // AXI4-Lite master. Inputs change at the falling edge of clk in the first
  // half of an axi_clk cycle; handshakes are judged at the falling edge just
  // before the next rising edge of axi_clk.

  int  response_delay_max = 0;
  int  last_handshake_cycle = 0;
  int  handshakes = 0;
  bit  write_ready_seen = 1'b0;
  real last_handshake_time = 0.0;

  task automatic axi_drive_point();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  task automatic axi_sample_point();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  function automatic void axi_quiet_master();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endfunction

  // Address bits [1:0] are ignored by the slave
  function automatic logic [15:0] word_address(input logic [15:0] address);
    return {address[15:2], 2'b00};
  endfunction

  function automatic int counter_channel(input logic [15:0] address);
    if (address < ADDR_COUNTERS || address >= ADDR_COUNTERS + 16'h0080) return -1;
    if (address[4:0] != 5'h00) return -1;
    return int'((address - ADDR_COUNTERS) >> 5);
  endfunction

  function automatic int note_write_start(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    if (address != ADDR_MODE) return -1;
    commit_mode();
    mode_write_id++;
    write_handshake[mode_write_id % 1024] = NEVER;
    write_response[mode_write_id % 1024] = NEVER;
    for (int c = 0; c < 4; c++) mode_next[c] = strobe[0] ? data[2*c +: 2] : mode_now[c];
    mode_pending = 1'b1;
    return mode_write_id;
  endfunction

  function automatic void note_write_handshake(input int write_id);
    if (write_id >= 0 && write_id == mode_write_id) write_handshake[write_id % 1024] = cycle;
  endfunction

  function automatic void note_write_response(input int write_id, input logic [15:0] address, input logic [31:0] data,
                                              input logic [3:0] strobe, input logic [1:0] response);
    logic [31:0] mask;
    if (write_id >= 0 && write_id == mode_write_id) begin
      if (response != RESP_OKAY) for (int c = 0; c < 4; c++) mode_next[c] = mode_now[c];
      write_response[write_id % 1024] = cycle;
    end
    if (address == ADDR_PROTOCOL_STATUS && response == RESP_OKAY && !core_reset) begin
      for (int k = 0; k < 4; k++) mask[8*k +: 8] = {8{strobe[k]}};
      flags_expected &= ~(data[15:0] & mask[15:0]);
    end
  endfunction

  function automatic void note_read_handshake(input logic [15:0] address);
    int c;
    c = counter_channel(address);
    if (c >= 0) for (int k = 0; k < 6; k++) snapshot_floor[c][k] = (k == COUNTER_PROTOCOL) ? 0 : tally_lo[c][k];
  endfunction

  function automatic void note_read_response(input logic [15:0] address);
    int c;
    c = counter_channel(address);
    if (c >= 0) for (int k = 0; k < 6; k++) snapshot_ceiling[c][k] = tally_accepted[c][k];
  endfunction

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit aborted);
    int waited;
    int delay;
    int write_id;
    aborted = 1'b0;
    response = 2'b11;
    delay = $urandom_range(response_delay_max, 0);
    axi_drive_point();
    if (axi_reset) begin
      aborted = 1'b1;
      return;
    end
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = delay == 0;
    write_id = note_write_start(word_address(address), data, strobe);

    // The slave's ready is registered, so it can rise for an offer that a
    // reset then withdraws; the AXI reset run needs to know whether it did.
    write_ready_seen = 1'b0;
    waited = 0;
    forever begin
      @(negedge clk);
      if (axi_reset) begin
        axi_quiet_master();
        aborted = 1'b1;
        return;
      end
      if (axi_awready === 1'b1 || axi_wready === 1'b1) write_ready_seen = 1'b1;
      if (axi_clk !== 1'b0) continue;
      if (axi_awready === 1'b1 || axi_wready === 1'b1) break;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h never accepted", address));
        axi_quiet_master();
        aborted = 1'b1;
        return;
      end
    end
    last_handshake_cycle = cycle;
    handshakes++;
    last_handshake_time = $realtime;
    note_write_handshake(write_id);

    axi_drive_point();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    waited = 0;
    forever begin
      if (axi_reset) begin
        axi_quiet_master();
        aborted = 1'b1;
        return;
      end
      if (waited >= delay) axi_bready = 1'b1;
      axi_sample_point();
      if (axi_reset) begin
        axi_quiet_master();
        aborted = 1'b1;
        return;
      end
      if (axi_bvalid === 1'b1 && axi_bready) break;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h never answered", address));
        axi_quiet_master();
        aborted = 1'b1;
        return;
      end
      axi_drive_point();
    end
    response = axi_bresp;
    note_write_response(write_id, word_address(address), data, strobe, response);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response, output bit aborted);
    int waited;
    int delay;
    aborted = 1'b0;
    response = 2'b11;
    data = '0;
    delay = $urandom_range(response_delay_max, 0);
    axi_drive_point();
    if (axi_reset) begin
      aborted = 1'b1;
      return;
    end
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = delay == 0;

    waited = 0;
    forever begin
      axi_sample_point();
      if (axi_reset) begin
        axi_quiet_master();
        aborted = 1'b1;
        return;
      end
      if (axi_arready === 1'b1) break;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h never accepted", address));
        axi_quiet_master();
        aborted = 1'b1;
        return;
      end
    end
    last_handshake_cycle = cycle;
    handshakes++;
    last_handshake_time = $realtime;
    note_read_handshake(word_address(address));

    axi_drive_point();
    axi_arvalid = 1'b0;
    waited = 0;
    forever begin
      if (axi_reset) begin
        axi_quiet_master();
        aborted = 1'b1;
        return;
      end
      if (waited >= delay) axi_rready = 1'b1;
      axi_sample_point();
      if (axi_reset) begin
        axi_quiet_master();
        aborted = 1'b1;
        return;
      end
      if (axi_rvalid === 1'b1 && axi_rready) break;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h never answered", address));
        axi_quiet_master();
        aborted = 1'b1;
        return;
      end
      axi_drive_point();
    end
    response = axi_rresp;
    data = axi_rdata;
    note_read_response(word_address(address));
  endtask

  // Registers

  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit aborted;
    axi_write(address, data, strobe, response, aborted);
    if (aborted) fail($sformatf("write to %h abandoned", address));
    else if (response !== expected)
      fail($sformatf("write of %h to %h (strobes %b): response %b, expected %b", data, address, strobe, response, expected));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit aborted;
    axi_read(address, data, response, aborted);
    if (aborted) fail($sformatf("read of %h abandoned", address));
    else if (response !== expected) fail($sformatf("read of %h: response %b, expected %b", address, response, expected));
    else if (response == RESP_SLVERR && data !== '0) fail($sformatf("read of %h: SLVERR with data %h, expected 0", address, data));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input logic [1:0] expected = RESP_OKAY);
    logic [31:0] data;
    read_register(address, data, expected);
    if (data !== value) fail($sformatf("register %h reads %h, expected %h", address, data, value));
  endtask

  task automatic sync_mode();
    logic [31:0] data;
    read_register(ADDR_MODE, data);
    for (int c = 0; c < 4; c++) mode_now[c] = data[2*c +: 2];
    mode_pending = 1'b0;
    write_response[mode_write_id % 1024] = cycle;
  endtask

  function automatic logic [15:0] counter_address(input int c, input int k);
    return ADDR_COUNTERS + 16'(32 * c + 4 * k);
  endfunction

  function automatic string counter_name(input int k);
    case (k)
      0: return "GRANULES";
      1: return "ONDIE_CORRECTED";
      2: return "CORRECTED";
      3: return "POISONED";
      4: return "SYMBOLS_CORRECTED";
      default: return "PROTOCOL_ERRORS";
    endcase
  endfunction

  // Snapshot of one channel: GRANULES first, then the other five
  task automatic read_counters(input int c, input bit reread = 1'b0);
    logic [31:0] value [6];
    logic [31:0] again;
    for (int k = 0; k < 6; k++) read_register(counter_address(c, k), value[k]);
    for (int k = 0; k < 6; k++) begin
      snapshot_sum[c][k] += value[k];
      if (snapshot_sum[c][k] < snapshot_floor[c][k])
        fail($sformatf("channel %0d %s: snapshots total %0d, but %0d had been released before the snapshot",
                       c, counter_name(k), snapshot_sum[c][k], snapshot_floor[c][k]));
      if (snapshot_sum[c][k] > snapshot_ceiling[c][k])
        fail($sformatf("channel %0d %s: snapshots total %0d, more than the %0d presented",
                       c, counter_name(k), snapshot_sum[c][k], snapshot_ceiling[c][k]));
    end
    if (reread) begin
      for (int k = 1; k < 6; k++) begin
        read_register(counter_address(c, k), again);
        if (again !== value[k]) fail($sformatf("channel %0d %s changed between two reads of one snapshot", c, counter_name(k)));
      end
    end
  endtask

  task automatic check_counters(input int c);
    read_counters(c);
    for (int k = 0; k < 6; k++)
      if (snapshot_sum[c][k] < tally_lo[c][k] || snapshot_sum[c][k] > tally_hi[c][k]) begin
        if (tally_lo[c][k] == tally_hi[c][k])
          fail($sformatf("channel %0d %s: snapshots total %0d, expected %0d", c, counter_name(k), snapshot_sum[c][k], tally_lo[c][k]));
        else
          fail($sformatf("channel %0d %s: snapshots total %0d, expected %0d to %0d", c, counter_name(k),
                         snapshot_sum[c][k], tally_lo[c][k], tally_hi[c][k]));
      end
  endtask

  // Error log

  function automatic void check_record(input logic [127:0] record, input bit full);
    int         c;
    int         pc;
    int         q;
    int         found;
    int         slot;
    int         candidate;
    logic [7:0] tag;
    longint     since_reset;
    longint     timestamp;
    longint     written;
    bit         allowed [2];

    c = record[46:45];
    pc = record[44];
    tag = record[43:36];
    q = 2 * c + pc;
    since_reset = cycle - timestamp_base;
    if (full) begin
      timestamp = longint'(record[95:48]);
      if (record[127:96] !== '0) fail($sformatf("log record bits [127:96] are %h, expected 0", record[127:96]));
    end else begin
      timestamp = (since_reset & ~longint'(16'hFFFF)) | longint'(record[63:48]);
      if (timestamp > since_reset) timestamp -= 65536;
    end
    if (record[35:34] != STATUS_CORRECTED && record[35:34] != STATUS_POISONED)
      fail($sformatf("log record of channel %0d tag %0d has status %b", c, tag, record[35:34]));
    if (timestamp <= last_timestamp) fail($sformatf("log timestamps not increasing: %0d after %0d", timestamp, last_timestamp));
    if (timestamp > since_reset) fail($sformatf("log timestamp %0d lies in the future (%0d cycles since reset)", timestamp, since_reset));
    last_timestamp = timestamp;
    seen_pair[q] = 1'b1;

    // The same tag comes back on a pseudo-channel every ENTRIES / 2 uses, so
    // a record is matched by tag, time window and contents together; the
    // granules skipped on the way lost their records to drops.
    written = timestamp + timestamp_base;
    found = -1;
    candidate = -1;
    for (int i = 0; i < record_queue[q].size(); i++) begin
      slot = record_queue[q][i] % RING;
      if (ring_tag[slot] != tag || ring_cycle[slot] > written + 8 || ring_cycle[slot] < written - 100) continue;
      if (candidate < 0) candidate = slot;
      allowed[0] = !ring_dual[slot] || mode_allowed(ring_write[slot], ring_cycle[slot], 0);
      allowed[1] = ring_dual[slot] && mode_allowed(ring_write[slot], ring_cycle[slot], 1);
      if (ring_choice[slot] == 1) allowed[1] = 1'b0;
      if (ring_choice[slot] == 2) allowed[0] = 1'b0;
      if ((allowed[0] && record[44:0] == ring_record[slot][0]) || (allowed[1] && record[44:0] == ring_record[slot][1])) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      if (candidate >= 0)
        fail($sformatf("log record of channel %0d pseudo-channel %0d tag %0d: bits [44:0] %h, expected %h", c, pc, tag,
                       record[44:0], ring_record[candidate][0]));
      else
        fail($sformatf("log record %h (channel %0d pseudo-channel %0d tag %0d, timestamp %0d) matches no granule",
                       record[47:0], c, pc, tag, timestamp));
      return;
    end
    slot = record_queue[q][found] % RING;

    // Until 256 records have been written to an empty log none can have been
    // dropped at the top, so these are the channel's own sends in order.
    if (order_check && records_read < 256 && ring_cycle[slot] < order_until) begin
      if (order_last_pc[c] < 0 && pc != 0)
        fail($sformatf("channel %0d: first log record after reset came from pseudo-channel 1 while both had one waiting", c));
      if (order_last_pc[c] == pc)
        fail($sformatf("channel %0d: two log records in a row from pseudo-channel %0d while both had one waiting", c, pc));
      order_last_pc[c] = pc;
    end
    if (written - ring_cycle[slot] > record_delay_max) record_delay_max = written - ring_cycle[slot];
    if (written - ring_cycle[slot] < record_delay_min) record_delay_min = written - ring_cycle[slot];
    for (int i = 0; i <= found; i++) void'(record_queue[q].pop_front());
    records_read++;
    records_checked++;
  endfunction

  task automatic read_log_record(input bit full, output bit valid);
    logic [31:0] word [4];
    read_register(ADDR_LOG_DATA0, word[0]);
    read_register(ADDR_LOG_DATA1, word[1]);
    word[2] = '0;
    word[3] = '0;
    if (full) begin
      read_register(ADDR_LOG_DATA2, word[2]);
      read_register(ADDR_LOG_DATA3, word[3]);
    end
    valid = word[1][15];
    if (!valid) begin
      if ({word[3], word[2], word[1], word[0]} !== '0)
        fail($sformatf("empty log read returned %h, expected zeros", {word[3], word[2], word[1], word[0]}));
      return;
    end
    check_record({word[3], word[2], word[1], word[0]}, full);
  endtask

  task automatic check_log_balance();
    logic [31:0] dropped;
    logic [31:0] status;
    read_register(ADDR_LOG_DROPPED, dropped);
    records_dropped += dropped;
    read_register(ADDR_LOG_STATUS, status);
    if (status[31:9] !== '0 || status[8:0] > 256) fail($sformatf("LOG_STATUS reads %h", status));
    if (records_offered != records_read + records_dropped + status[8:0])
      fail($sformatf("error log: %0d records offered, but %0d read, %0d dropped and %0d held",
                     records_offered, records_read, records_dropped, status[8:0]));
    read_register(ADDR_LOG_DROPPED, dropped);
    if (dropped !== '0) fail($sformatf("LOG_DROPPED reads %0d right after a read with no traffic", dropped));
  endtask

  // Empty the log, checking the fields of every record
  task automatic empty_log(input bit full);
    logic [31:0] status;
    bit valid;
    read_register(ADDR_LOG_STATUS, status);
    for (int i = 0; i < int'(status[8:0]); i++) begin
      read_log_record(full, valid);
      if (!valid) begin
        fail("LOG_STATUS counted a record that LOG_DATA0 did not return");
        break;
      end
    end
  endtask

  // Traffic control

  function automatic void set_profile(input int c, input int valid, input int delay, input bit shuffle, input int ready,
                                      input int errors, input int severities);
    issue_on[c] = 1'b1;
    manual[c] = 1'b0;
    for (int p = 0; p < 2; p++) begin
      valid_pct[c][p] = valid;
      delay_max[c][p] = delay;
    end
    reorder[c] = shuffle;
    ready_pct[c] = ready;
    pending_limit[c] = (shuffle || delay > 0) ? 24 : 4;
    parity_gate[c] = 0;
    interval[c] = 0;
    error_profile[c] = errors;
    severity_profile[c] = severities;
    use_vectors[c] = 1'b0;
  endfunction

  function automatic void set_random_profile(input int c, input int errors, input int severities);
    int delays [4] = '{0, 4, 16, 40};
    set_profile(c, $urandom_range(100, 40), delays[$urandom_range(3, 0)], 1'b1, $urandom_range(100, 20), errors, severities);
    delay_max[c][1] = delays[$urandom_range(3, 0)];
  endfunction

  function automatic bit channel_idle(input int c);
    return pending_count[c][0] == 0 && pending_count[c][1] == 0 && accepted[c] == released[c]
           && !direct_request[c][0] && !direct_request[c][1];
  endfunction

  task automatic quiesce(input int c, input int limit = 4000);
    int waited;
    issue_on[c] = 1'b0;
    ready_pct[c] = 100;
    valid_pct[c][0] = 100;
    valid_pct[c][1] = 100;
    waited = 0;
    while (!channel_idle(c)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("channel %0d: %0d granules accepted but only %0d released after %0d cycles", c, accepted[c], released[c], limit));
        return;
      end
    end
  endtask

  task automatic drain_all();
    for (int c = 0; c < 4; c++) begin
      issue_on[c] = 1'b0;
      ready_pct[c] = 100;
    end
    for (int c = 0; c < 4; c++) quiesce(c);
  endtask

  task automatic take_tag(input int c, output int issue_number);
    int waited;
    waited = 0;
    while (credits[c] == 0) begin
      @(negedge clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("channel %0d: no credit came back", c));
        break;
      end
    end
    issue_number = issued[c];
    issued[c]++;
    credits[c]--;
  endtask

  task automatic post_direct(input int c, input int pc, input int kind, input int when, input int issue_number,
                             input logic [7:0] tag, input stimulus_t stimulus, input logic [3:0] flags);
    direct_issue_number[c][pc] = issue_number;
    direct_kind[c][pc] = kind;
    direct_when[c][pc] = when;
    direct_tag[c][pc] = tag;
    direct_stimulus[c][pc] = stimulus;
    direct_flags[c][pc] = flags;
    direct_request[c][pc] = 1'b1;
  endtask

  task automatic wait_direct(input int c, input int pc);
    int waited;
    waited = 0;
    while (direct_request[c][pc]) begin
      @(negedge clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("channel %0d: directed granule on pseudo-channel %0d never presented", c, pc));
        direct_request[c][pc] = 1'b0;
      end
    end
  endtask

  task automatic send_legal(input int c, input int issue_number);
    post_direct(c, issue_number % 2, DIRECT_LEGAL, WHEN_READY, issue_number, tag_of(issue_number),
                make_random_stimulus(ERRORS_UPTO_TWO, SEVERITY_ANY), 4'b0000);
    wait_direct(c, issue_number % 2);
  endtask

  task automatic send_drop(input int c, input int pc, input int when, input logic [7:0] tag, input logic [3:0] flags);
    post_direct(c, pc, DIRECT_DROP, when, -1, tag, make_random_stimulus(ERRORS_NONE, SEVERITY_ZERO), flags);
    wait_direct(c, pc);
  endtask

  task automatic bist_wait(input int start, output logic [31:0] status, output int duration);
    do begin
      wait_cycles(20);
      read_register(ADDR_BIST_STATUS, status);
      if (cycle - start > 9000) begin
        fail("BIST_STATUS.busy never fell");
        break;
      end
    end while (status[0]);
    duration = cycle - start;
  endtask

  task automatic bist_check(input logic [31:0] expected_status, input int minimum, input int start);
    logic [31:0] status;
    int duration;
    bist_wait(start, status, duration);
    if (status !== expected_status) fail($sformatf("BIST_STATUS reads %h after the test, expected %h", status, expected_status));
    if (duration < minimum) fail($sformatf("BIST finished in %0d cycles, expected at least %0d", duration, minimum));
    expect_register(ADDR_BIST_FAIL, 32'h0);
    expect_register(ADDR_BIST_FAIL_LOG, 32'h0);
  endtask

  // Registers after reset, with no traffic since
  task automatic check_reset_values();
    logic [31:0] data;
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_MODE, 32'h0);
    expect_register(ADDR_PROTOCOL_STATUS, 32'h0);
    expect_register(ADDR_BIST_CONTROL, 32'h0);
    expect_register(ADDR_BIST_STATUS, 32'h0);
    expect_register(ADDR_BIST_FAIL, 32'h0);
    expect_register(ADDR_BIST_FAIL_LOG, 32'h0);
    expect_register(ADDR_LOG_STATUS, 32'h0);
    expect_register(ADDR_LOG_DROPPED, 32'h0);
    expect_register(ADDR_LOG_DATA0, 32'h0);
    expect_register(ADDR_LOG_DATA1, 32'h0);
    expect_register(ADDR_LOG_DATA2, 32'h0);
    expect_register(ADDR_LOG_DATA3, 32'h0);
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 6; k++) begin
        read_register(counter_address(c, k), data);
        if (data !== '0) fail($sformatf("channel %0d %s reads %0d after reset", c, counter_name(k), data));
      end
  endtask

  // End of every run: drain, then every credit, counter, record and flag must add up
  task automatic final_checks();
    logic [31:0] data;
    for (int c = 0; c < 4; c++) manual[c] = 1'b0;
    drain_all();
    wait_cycles(200);
    for (int c = 0; c < 4; c++)
      if (credits[c] != ENTRIES) fail($sformatf("channel %0d: %0d credits held after the drain, expected %0d", c, credits[c], ENTRIES));
    for (int c = 0; c < 4; c++) check_counters(c);
    check_log_balance();
    read_register(ADDR_PROTOCOL_STATUS, data);
    if (data !== {16'h0, flags_expected}) fail($sformatf("PROTOCOL_STATUS reads %h, expected %h", data, flags_expected));
  endtask

  task automatic power_on_reset();
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 2; p++) begin
        ing_valid[c][p] = 1'b0;
        ing_codeword[c][p] = '0;
        ing_severity[c][p] = '0;
        ing_tag[c][p] = '0;
        direct_request[c][p] = 1'b0;
        pending_count[c][p] = 0;
      end
      egr_ready[c] = 1'b0;
      set_profile(c, 0, 0, 1'b0, 100, ERRORS_NONE, SEVERITY_ZERO);
      issue_on[c] = 1'b0;
      ready_low_run[c] = 0;
      ready_low_longest[c] = 0;
      ready_seen[c] = 1'b0;
      latency_probe[c] = -1;
      last_present[c] = 0;
      last_pc[c] = 1;
      vector_next[c] = 0;
      vector_budget[c] = 0;
    end
    for (int q = 0; q < 8; q++) seen_pair[q] = 1'b0;
    axi_quiet_master();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    core_reset = 1'b1;
    core_cleared = 1'b0;
    axi_reset = 1'b1;
    core_assert_cycle = 0;
    axi_assert_cycle = 0;
    running = 1'b1;
    wait_cycles(20);
    checking = 1'b1;
    wait_cycles(20 + $urandom_range(3, 0));
    release_axi_reset();
    wait_cycles($urandom_range(3, 0));
    release_core_reset();
    wait_ready();
  endtask

  // Runs

  task automatic test_workload(input bit backpressure);
    bit   stop;
    bit   valid;
    int   count;
    real  gigabytes;
    cycle_budget = 14000;
    for (int c = 0; c < 4; c++) set_profile(c, 100, 0, 1'b0, 100, ERRORS_TWO, SEVERITY_LOW);
    measuring = !backpressure;
    stop = 1'b0;
    fork
      begin
        if (backpressure) begin
          for (int phase = 0; phase < 6; phase++) begin
            for (int c = 0; c < 4; c++) ready_pct[c] = (phase == 5) ? 100 : $urandom_range(95, 25);
            wait_cycles(500);
          end
        end else begin
          wait_cycles(3000);
        end
        for (int c = 0; c < 4; c++) issue_on[c] = 1'b0;
        stop = 1'b1;
      end
      begin
        count = 0;
        while (!stop) begin
          read_log_record(1'b1, valid);
          count++;
          if (count % 4 == 0) read_counters(count / 4 % 4);
        end
      end
    join
    drain_all();
    measuring = 1'b0;

    if (!backpressure) begin
      gigabytes = measured_granules * 32.0 / ((last_egress - first_egress + 1) * period_ns);
      $display("FIGURE egress_gbps %0.1f", gigabytes);
      $display("FIGURE latency_cycles %0d", max_latency);
      $display("workload: %0d granules released in %0d cycles", measured_granules, last_egress - first_egress + 1);

      // Full input and egress ready held high: a full pair in every cycle of
      // each channel, from its first transfer to its last
      for (int c = 0; c < 4; c++)
        if (channel_short_cycles[c] != 0)
          fail($sformatf("channel %0d: %0d cycles without a full pair under the workload", c, channel_short_cycles[c]));
    end
    final_checks();
  endtask

  task automatic test_ordering();
    bit stop;
    bit valid;
    cycle_budget = 16000;
    stop = 1'b0;
    fork
      begin
        for (int phase = 0; phase < 8; phase++) begin
          for (int c = 0; c < 4; c++) set_random_profile(c, ERRORS_UPTO_TWO, SEVERITY_ANY);
          // one pseudo-channel far behind the other
          if (phase == 3) begin
            delay_max[0][0] = 150;
            delay_max[1][1] = 150;
            pending_limit[0] = 60;
            pending_limit[1] = 60;
          end
          wait_cycles(700);
        end
        stop = 1'b1;
      end
      begin
        while (!stop) begin
          read_log_record(1'b0, valid);
          wait_cycles($urandom_range(60, 0));
        end
      end
    join
    final_checks();
  endtask

  task automatic test_errors();
    int bad;
    int count [4];
    int mode;
    bit valid;
    bit stop;
    logic [31:0] data;
    outcome_t outcome;
    stimulus_t stimulus;
    cycle_budget = 40000;

    // the testbench's own reference against the model's vectors
    $readmemh("tests/cases/decoder_vectors.hex", vectors);
    bad = 0;
    for (int c = 0; c < 4; c++) count[c] = 0;
    for (int i = 0; i < 1024; i++) begin
      stimulus = vector_stimulus(i);
      mode = vectors[i][317:316];
      outcome = merge(stimulus.codeword, stimulus.result, stimulus.severity, 2'(mode), 1'b0, 8'((2 * i) % 256));
      if (outcome.data !== vectors[i][315:60] || outcome.status !== vectors[i][57:56] || stimulus.result.verdict !== vectors[i][53:52]
          || outcome.symbols[1:0] !== vectors[i][49:48] || outcome.record !== vectors[i][44:0]) begin
        bad++;
        if (bad <= 3) fail($sformatf("testbench reference disagrees with decoder vector %0d", i));
      end
      if (count[mode] < 256) vector_list[mode][count[mode]] = i;
      count[mode]++;
    end
    for (int c = 0; c < 4; c++) if (count[c] != 256) fail($sformatf("decoder vectors: %0d with mode %0d, expected 256", count[c], c));

    // vectors, channel N in mode N, paced so that no record is dropped
    write_register(ADDR_MODE, 32'h0000_00E4);
    wait_cycles(4);
    for (int batch = 0; batch < 4; batch++) begin
      for (int c = 0; c < 4; c++) begin
        set_profile(c, 100, 0, 1'b0, $urandom_range(100, 50), ERRORS_NONE, SEVERITY_ZERO);
        use_vectors[c] = 1'b1;
        vector_next[c] = 64 * batch;
        vector_budget[c] = 64;
        interval[c] = 8;
      end
      while (vector_budget[0] + vector_budget[1] + vector_budget[2] + vector_budget[3] > 0) wait_cycles(10);
      drain_all();
      wait_cycles(60);
      read_register(ADDR_LOG_DROPPED, data);
      records_dropped += data;
      if (data != 0) fail($sformatf("%0d log records dropped at one record per 16 cycles per pseudo-channel", data));
      empty_log(batch == 0);
    end
    for (int c = 0; c < 4; c++) use_vectors[c] = 1'b0;

    // random codewords with up to eight errors, every severity, every mode
    write_register(ADDR_MODE, {24'h0, 8'($urandom)});
    for (int c = 0; c < 4; c++) set_profile(c, 60, 4, 1'b1, 80, ERRORS_ANY, SEVERITY_ANY);
    stop = 1'b0;
    fork
      begin
        wait_cycles(800);
        stop = 1'b1;
      end
      begin
        while (!stop) read_log_record(1'b0, valid);
      end
    join

    // MODE writes in mid-traffic
    for (int c = 0; c < 4; c++) set_profile(c, 100, 0, 1'b0, 100, ERRORS_SOME, SEVERITY_ANY);
    for (int i = 0; i < 10; i++) begin
      wait_cycles($urandom_range(60, 20));
      write_register(ADDR_MODE, {24'h0, 8'($urandom)});
      read_log_record(1'b0, valid);
    end
    drain_all();
    empty_log(1'b0);
    final_checks();
  endtask

  task automatic test_protocol();
    logic [7:0]  tag;
    logic [31:0] data;
    logic [15:0] flags_earlier;
    int          held;
    int          early;
    int          middle;
    int          late;
    int          even;
    int          free;
    int          hold [4];
    cycle_budget = 20000;
    for (int c = 0; c < 4; c++) set_profile(c, 80, 6, 1'b1, 70, ERRORS_UPTO_TWO, SEVERITY_ANY);
    wait_cycles(300);

    for (int c = 0; c < 4; c++) begin
      quiesce(c);
      manual[c] = 1'b1;

      // parity: tag bit 0 differs from the pseudo-channel, neither entry of the pair reserved
      tag = tag_of(issued[c] + 2);
      send_drop(c, !tag[0], WHEN_READY, tag, FLAG_PARITY);

      // range: a tag of ENTRIES or more, alone on each pseudo-channel and with the wrong parity
      tag = tag_of(issued[c] + 2) | 8'(ENTRIES);
      send_drop(c, tag[0], WHEN_READY, tag, FLAG_RANGE);
      send_drop(c, !tag[0], WHEN_READY, tag ^ 8'd1, FLAG_RANGE);
      send_drop(c, !tag[0], WHEN_READY, tag, FLAG_RANGE | FLAG_PARITY);

      // duplicate while the first copy is in the decoder
      take_tag(c, early);
      send_legal(c, early);
      send_drop(c, early % 2, WHEN_READY, tag_of(early), FLAG_DUPLICATE);

      // duplicate while the first copy waits in the buffer behind a missing tag
      take_tag(c, held);
      take_tag(c, early);
      take_tag(c, middle);
      take_tag(c, late);
      send_legal(c, early);
      send_legal(c, middle);
      send_legal(c, late);
      wait_cycles(40);
      send_drop(c, middle % 2, WHEN_READY, tag_of(middle), FLAG_DUPLICATE);

      // parity and duplicate at once, with both entries of the pair reserved
      even = (early % 2 == 1) ? middle : early;
      send_drop(c, 0, WHEN_READY, tag_of(even + 1), FLAG_PARITY | FLAG_DUPLICATE);
      wait_cycles(10);
      send_legal(c, held);
      quiesce(c);
      manual[c] = 1'b0;
      set_profile(c, 80, 6, 1'b1, 70, ERRORS_UPTO_TWO, SEVERITY_ANY);
    end

    // not ready: every channel holds a reserved entry, so BIST is refused
    // everywhere and ready is low only for the drain window
    for (int c = 0; c < 4; c++) begin
      quiesce(c);
      manual[c] = 1'b1;
      take_tag(c, hold[c]);
      take_tag(c, early);
      send_legal(c, early);
    end
    read_register(ADDR_LOG_STATUS, data);
    if (data == 0) fail("testbench: the error log should hold records here");
    for (int c = 0; c < 4; c++) begin
      free = issued[c];
      post_direct(c, free % 2, DIRECT_DROP, WHEN_NOT_READY, -1, tag_of(free), make_random_stimulus(ERRORS_NONE, SEVERITY_ZERO),
                  FLAG_NOT_READY);
      post_direct(c, 1 - free % 2, DIRECT_DROP, WHEN_NOT_READY, -1, tag_of(free + 2), make_random_stimulus(ERRORS_NONE, SEVERITY_ZERO),
                  FLAG_NOT_READY | FLAG_PARITY);
    end
    write_register(ADDR_BIST_CONTROL, 32'h1);
    for (int c = 0; c < 4; c++) begin
      wait_direct(c, 0);
      wait_direct(c, 1);
    end
    bist_check(32'h0000_007E, 0, cycle);
    for (int c = 0; c < 4; c++) send_legal(c, hold[c]);
    for (int c = 0; c < 4; c++) begin
      quiesce(c);
      manual[c] = 1'b0;
      set_profile(c, 80, 6, 1'b1, 70, ERRORS_UPTO_TWO, SEVERITY_ANY);
    end

    // credits exhausted: egress blocked, the controller stops with every entry in use
    set_profile(1, 100, 0, 1'b0, 0, ERRORS_UPTO_TWO, SEVERITY_ANY);
    begin
      int stable;
      int released_earlier;
      stable = 0;
      released_earlier = released[1];
      for (int waited = 0; waited < 1500 && stable < 100; waited++) begin
        @(negedge clk);
        stable = (credits[1] == 0) ? stable + 1 : 0;
      end
      if (stable < 100) fail("channel 1: credits kept coming back with egress blocked");
      if (accepted[1] - released[1] < ENTRIES)
        fail($sformatf("channel 1: only %0d granules held with egress blocked, expected all %0d entries in use",
                       accepted[1] - released[1], ENTRIES));
      if (released[1] != released_earlier) fail("channel 1: granules released while egr_ch1_ready was low");
    end
    ready_pct[1] = 100;
    wait_cycles(400);

    // sticky flags and their clear by writing ones
    wait_cycles(30);
    read_register(ADDR_PROTOCOL_STATUS, data);
    if (data !== {16'h0, flags_expected}) fail($sformatf("PROTOCOL_STATUS reads %h, expected %h", data, flags_expected));
    flags_earlier = flags_expected;
    write_register(ADDR_PROTOCOL_STATUS, 32'h0);
    expect_register(ADDR_PROTOCOL_STATUS, {16'h0, flags_earlier});
    write_register(ADDR_PROTOCOL_STATUS, 32'h0000_000F);
    expect_register(ADDR_PROTOCOL_STATUS, {16'h0, flags_earlier & 16'hFFF0});
    write_register(ADDR_PROTOCOL_STATUS, 32'hFFFF_FFFF, 4'b0010);
    expect_register(ADDR_PROTOCOL_STATUS, {16'h0, flags_earlier & 16'h00F0});
    write_register(ADDR_PROTOCOL_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_PROTOCOL_STATUS, 32'h0);

    // a flag sets again after its clear
    quiesce(2);
    manual[2] = 1'b1;
    tag = tag_of(issued[2] + 2);
    send_drop(2, !tag[0], WHEN_READY, tag, FLAG_PARITY);
    manual[2] = 1'b0;
    wait_cycles(30);
    expect_register(ADDR_PROTOCOL_STATUS, 32'h0000_0004);
    final_checks();
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0]  response;
    bit          aborted;
    int          slverr;
    int          okay;
    cycle_budget = 12000;
    for (int c = 0; c < 4; c++) set_random_profile(c, ERRORS_UPTO_TWO, SEVERITY_ANY);
    write_register(ADDR_MODE, {24'h0, 8'($urandom)});
    wait_cycles($urandom_range(400, 250));

    // core reset alone at its minimum length, then a granule in the first ready cycle
    assert_core_reset();
    wait_cycles(RESET_CYCLES);
    for (int c = 0; c < 4; c++) set_profile(c, 100, 0, 1'b0, 100, ERRORS_UPTO_TWO, SEVERITY_ANY);
    release_core_reset();
    for (int c = 0; c < 4; c++) latency_probe[c] = 0;
    wait_ready();
    wait_cycles(30);
    for (int c = 0; c < 4; c++) begin
      if (accepted[c] == 0 || board_cycle[c][0] != first_ready_cycle[c])
        fail($sformatf("channel %0d: tag 0 not presented in the first cycle with ing_ch%0d_ready high", c, c));
      if (latency_probe[c] >= 0) fail($sformatf("channel %0d: tag 0 not released after the core reset", c));
    end
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_MODE, 32'h0);
    write_register(ADDR_MODE, {24'h0, 8'($urandom)});
    wait_cycles(200);

    // an access in flight as the core reset arrives: SLVERR, or done before it
    for (int c = 0; c < 4; c++) set_random_profile(c, ERRORS_UPTO_TWO, SEVERITY_ANY);
    slverr = 0;
    okay = 0;
    for (int offset = 0; offset < 16; offset++) begin
      fork
        axi_read(ADDR_ID, data, response, aborted);
        begin
          wait_cycles(offset);
          assert_core_reset();
          wait_cycles(RESET_CYCLES);
          release_core_reset();
        end
      join
      if (aborted) fail("read abandoned across a core reset");
      else if (response == RESP_SLVERR) begin
        slverr++;
        if (data !== '0) fail($sformatf("SLVERR read across the core reset returned %h", data));
      end else if (response == RESP_OKAY) begin
        okay++;
        if (data !== ID_VALUE) fail($sformatf("read of ID across the core reset returned %h", data));
      end else fail($sformatf("read across the core reset answered %b", response));
      wait_ready();
      wait_cycles($urandom_range(60, 20));
    end
    $display("reset_core: %0d reads answered SLVERR and %0d OKAY across the core reset", slverr, okay);
    if (slverr == 0) fail("no access in flight at the core reset was answered with SLVERR");
    if (okay == 0) fail("no access before the core reset was answered with OKAY");

    // a write waiting during the core reset is taken after it and takes effect
    fork
      begin
        assert_core_reset();
        wait_cycles(RESET_CYCLES);
        release_core_reset();
      end
      begin
        wait_cycles(QUIET_AFTER + 4);
        write_register(ADDR_MODE, 32'h0000_001B);
      end
    join
    wait_ready();
    expect_register(ADDR_MODE, 32'h0000_001B);
    wait_cycles(300);
    final_checks();
  endtask

  task automatic test_reset_axi();
    logic [31:0] data;
    logic [31:0] old_mode;
    logic [31:0] new_mode;
    logic [1:0]  response;
    bit          aborted;
    bit          was_write;
    int          write_id;
    cycle_budget = 16000;
    for (int c = 0; c < 4; c++) set_random_profile(c, ERRORS_SOME, SEVERITY_ANY);
    response_delay_max = 3;
    wait_cycles(200);

    for (int trial = 0; trial < 44; trial++) begin
      was_write = trial % 2 == 0;
      old_mode = {24'h0, mode_now[3], mode_now[2], mode_now[1], mode_now[0]};
      new_mode = (old_mode == 32'h0) ? 32'h0000_00FF : 32'h0;
      fork
        begin
          if (was_write) axi_write(ADDR_MODE, new_mode, 4'hF, response, aborted);
          else axi_read(ADDR_MODE, data, response, aborted);
        end
        begin
          wait_cycles(trial / 2);
          assert_axi_reset();
          wait_cycles(RESET_CYCLES);
          release_axi_reset();
        end
      join
      write_id = mode_write_id;
      if (!aborted && response !== RESP_OKAY) fail($sformatf("access finished before the AXI reset answered %b", response));
      if (!aborted && !was_write && data !== old_mode) fail($sformatf("MODE read %h before the AXI reset, expected %h", data, old_mode));

      // the first access the slave can take after the reset
      axi_read(ADDR_MODE, data, response, aborted);
      if (aborted || response !== RESP_OKAY) fail("first read after the AXI reset failed");
      if (last_handshake_time + period_ns / 2.0 - axi_release_time > 8.0 * period_ns + 0.001)
        fail($sformatf("first access after the AXI reset taken %0.1f cycles after rst_axi_n rose, more than 4 axi_clk cycles",
                       (last_handshake_time + period_ns / 2.0 - axi_release_time) / period_ns));
      if (was_write) begin
        if (!write_ready_seen && data !== old_mode)
          fail($sformatf("MODE reads %h after an AXI reset that came before the slave raised its ready, expected %h", data, old_mode));
        if (data !== old_mode && data !== new_mode) fail($sformatf("MODE reads %h after the AXI reset", data));
      end else if (data !== old_mode) fail($sformatf("MODE reads %h after an AXI reset during a read, expected %h", data, old_mode));
      for (int c = 0; c < 4; c++) mode_now[c] = data[2*c +: 2];
      mode_pending = 1'b0;
      write_response[mode_write_id % 1024] = cycle;
      wait_cycles($urandom_range(20, 0));
    end
    response_delay_max = 0;
    test_mode_axi_reset();
    final_checks();
  endtask

  // With test_mode high the AXI domain runs on clk and rst_axi_n skips the
  // synchronizer, so a read response held by the master must fall within
  // two edges of clk after the pin falls (three or more through the two
  // synchronizer flops). The clock select changes only while clk and axi_clk
  // are both low, and test_mode returns to 0 under a full AXI reset.
  task automatic test_mode_axi_reset();
    int waited;
    do @(negedge clk); while (axi_clk !== 1'b0);
    test_mode = 1'b1;

    axi_araddr = ADDR_ID;
    axi_arvalid = 1'b1;
    axi_rready = 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < 40);
    @(negedge clk);
    axi_arvalid = 1'b0;
    waited = 0;
    while (axi_rvalid !== 1'b1 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (axi_rvalid !== 1'b1 || axi_rresp !== RESP_OKAY || axi_rdata !== ID_VALUE)
      fail($sformatf("read of ID in test mode: rvalid %b, response %b, data %h", axi_rvalid, axi_rresp, axi_rdata));
    wait_cycles(2);
    if (axi_rvalid !== 1'b1) fail("test mode: axi_rvalid fell before the master took the response");

    assert_axi_reset();
    wait_cycles(2);
    if (axi_rvalid !== 1'b0) fail("test mode: axi_rvalid still high two clk cycles after rst_axi_n fell");

    do @(negedge clk); while (axi_clk !== 1'b0);
    test_mode = 1'b0;
    wait_cycles(RESET_CYCLES);
    release_axi_reset();
    wait_cycles(8);
  endtask

  task automatic test_reset_both();
    bit stop;
    int second_length;
    int gap;
    int order;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    cycle_budget = 16000;
    for (int iteration = 0; iteration < 3; iteration++) begin
      for (int c = 0; c < 4; c++) set_random_profile(c, ERRORS_ANY, SEVERITY_ANY);
      stop = 1'b0;
      fork
        begin
          while (!stop) begin
            case ($urandom_range(3, 0))
              0: begin
                axi_read(ADDR_ID, data, response, aborted);
                if (!aborted && response == RESP_OKAY && data !== ID_VALUE) fail($sformatf("ID reads %h", data));
              end
              1: axi_write(ADDR_MODE, {24'h0, 8'($urandom)}, 4'hF, response, aborted);
              2: axi_read(counter_address($urandom_range(3, 0), $urandom_range(5, 0)), data, response, aborted);
              default: axi_read(ADDR_MODE, data, response, aborted);
            endcase
          end
        end
        begin
          wait_cycles($urandom_range(400, 150));
          stop = 1'b1;
          order = $urandom_range(2, 0);
          gap = (order == 2) ? 0 : $urandom_range(20, 1);
          second_length = RESET_CYCLES + $urandom_range(8, 0);
          if (order == 1) assert_axi_reset();
          else assert_core_reset();
          for (int c = 0; c < 4; c++) issue_on[c] = 1'b0;
          wait_cycles(gap);
          if (order == 1) assert_core_reset();
          else assert_axi_reset();
          wait_cycles(second_length);
          if ($urandom_range(1, 0) == 0) begin
            release_axi_reset();
            wait_cycles($urandom_range(6, 0));
            release_core_reset();
          end else begin
            release_core_reset();
            wait_cycles($urandom_range(6, 0));
            release_axi_reset();
          end
        end
      join
      for (int c = 0; c < 4; c++) issue_on[c] = 1'b0;
      wait_ready();

      // the first access after both resets, then every register at its reset value
      axi_read(ADDR_ID, data, response, aborted);
      if (aborted || response !== RESP_OKAY || data !== ID_VALUE) fail("first read after both resets failed");
      check_reset_values();
      for (int c = 0; c < 4; c++) set_random_profile(c, ERRORS_ANY, SEVERITY_ANY);
      write_register(ADDR_MODE, {24'h0, 8'($urandom)});
      wait_cycles(300);
    end
    final_checks();
  endtask

  // Write with address and data offered in different cycles; the slave must
  // take them together
  task automatic write_split(input logic [15:0] address, input logic [31:0] data, input bit address_first, input int gap);
    int waited;
    int write_id;
    axi_drive_point();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    write_id = note_write_start(address, data, 4'hF);
    if (address_first) axi_awvalid = 1'b1;
    else axi_wvalid = 1'b1;
    for (int i = 0; i < gap; i++) begin
      axi_sample_point();
      if ((axi_awvalid && axi_awready === 1'b1) || (axi_wvalid && axi_wready === 1'b1))
        fail($sformatf("slave took the write %s alone", address_first ? "address" : "data"));
      axi_drive_point();
    end
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    waited = 0;
    do begin
      axi_sample_point();
      waited++;
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < AXI_TIMEOUT);
    note_write_handshake(write_id);
    axi_drive_point();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    waited = 0;
    do begin
      axi_sample_point();
      waited++;
    end while (axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT);
    if (axi_bresp !== RESP_OKAY) fail("split write answered with an error");
    note_write_response(write_id, address, data, 4'hF, axi_bresp);
  endtask

  // Writes to MODE back to back against reads of read_address, driven at the
  // pins because axi_write and axi_read leave a gap between accesses. A write's
  // valids rise in the cycle after the previous write's response, and a
  // further read keeps ARVALID high from the cycle after the previous read's
  // address handshake. A read may wait through one write at most, and through
  // exactly one if a write was offered when its ARVALID rose. The last write
  // puts back the MODE value found at the start.
  task automatic race_reads_with_writes(input logic [15:0] read_address, input int reads, input int writes);
    logic [31:0] value [$];
    logic [31:0] restore;
    logic [31:0] latest;
    logic [31:0] expected;
    int  write_id;
    int  writes_started;
    int  writes_taken;
    int  writes_answered;
    int  reads_taken;
    int  reads_answered;
    int  waited_through;
    int  read_start;
    int  axi_cycle;
    int  quiet;
    bit  write_offered;
    bit  start_write;
    bit  start_read;
    bit  drop_write;
    bit  drop_read;

    read_register(ADDR_MODE, restore);
    latest = restore;
    for (int i = 0; i < writes; i++) value.push_back((i == writes - 1) ? restore : {24'h0, 8'($urandom)});
    writes_started = 0;
    writes_taken = 0;
    writes_answered = 0;
    reads_taken = 0;
    reads_answered = 0;
    waited_through = 0;
    read_start = 0;
    write_offered = 1'b0;
    start_write = writes > 0;
    start_read = reads > 0;
    drop_write = 1'b0;
    drop_read = 1'b0;
    quiet = 0;

    for (axi_cycle = 0; writes_answered < writes || reads_answered < reads; axi_cycle++) begin
      axi_drive_point();

      // Offers of this cycle
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      if (drop_write) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        drop_write = 1'b0;
      end
      if (drop_read) begin
        axi_arvalid = 1'b0;
        drop_read = 1'b0;
      end
      if (start_write) begin
        axi_awaddr = ADDR_MODE;
        axi_wdata = value[writes_started];
        axi_wstrb = 4'hF;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        write_id = note_write_start(ADDR_MODE, value[writes_started], 4'hF);
        writes_started++;
        start_write = 1'b0;
      end
      if (start_read) begin
        axi_araddr = read_address;
        axi_arvalid = 1'b1;
        write_offered = axi_awvalid;
        waited_through = 0;
        read_start = axi_cycle;
        start_read = 1'b0;
      end

      axi_sample_point();
      quiet++;

      // Write address and data
      if (axi_awvalid && axi_awready === 1'b1) begin
        note_write_handshake(write_id);
        latest = value[writes_taken];
        writes_taken++;
        if (axi_arvalid) waited_through++;
        drop_write = 1'b1;
        quiet = 0;
      end

      // Read address
      if (axi_arvalid && axi_arready === 1'b1) begin
        if (waited_through > 1)
          fail($sformatf("read %0d of %h taken after %0d write handshakes and %0d axi_clk cycles, more than one write",
                         reads_taken, read_address, waited_through, axi_cycle - read_start));
        else if (write_offered && waited_through == 0)
          fail($sformatf("read %0d of %h taken before the write offered with it", reads_taken, read_address));
        expected = (read_address == ADDR_ID) ? ID_VALUE : latest;
        reads_taken++;
        if (reads_taken < reads) start_read = 1'b1;
        else drop_read = 1'b1;
        quiet = 0;
      end

      // Responses
      if (axi_bvalid === 1'b1) begin
        if (axi_bresp !== RESP_OKAY) fail($sformatf("write %0d of %h to MODE: response %b", writes_answered, value[writes_answered], axi_bresp));
        note_write_response(write_id, ADDR_MODE, value[writes_answered], 4'hF, axi_bresp);
        writes_answered++;
        if (writes_started < writes) start_write = 1'b1;
        quiet = 0;
      end
      if (axi_rvalid === 1'b1) begin
        if (axi_rresp !== RESP_OKAY || axi_rdata !== expected)
          fail($sformatf("read %0d of %h: response %b, data %h, expected OKAY and %h", reads_answered, read_address,
                         axi_rresp, axi_rdata, expected));
        reads_answered++;
        quiet = 0;
      end

      if (quiet > AXI_TIMEOUT) begin
        fail($sformatf("no AXI handshake for %0d cycles with %0d of %0d writes and %0d of %0d reads answered",
                       AXI_TIMEOUT, writes_answered, writes, reads_answered, reads));
        break;
      end
    end
    axi_drive_point();
    axi_quiet_master();
    expect_register(ADDR_MODE, restore);
  endtask

  // One read of ID among 100 writes, then 16 reads of MODE among 40 writes
  task automatic check_arbitration();
    race_reads_with_writes(ADDR_ID, 1, 100);
    race_reads_with_writes(ADDR_MODE, 16, 40);
  endtask

  task automatic test_axi_regs();
    logic [15:0] unmapped [14] = '{16'h000C, 16'h0028, 16'h002C, 16'h0040, 16'h0044, 16'h00FC, 16'h0118,
                                   16'h011C, 16'h0178, 16'h0180, 16'h0200, 16'h1000, 16'h8000, 16'hFFFC};
    logic [15:0] read_only [12] = '{ADDR_ID, ADDR_BIST_STATUS, ADDR_BIST_FAIL, ADDR_BIST_FAIL_LOG, ADDR_LOG_STATUS,
                                    ADDR_LOG_DATA1, ADDR_LOG_DATA2, ADDR_LOG_DATA3, 16'h0104, 16'h012C, 16'h0150, 16'h0174};
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response [2];
    bit          aborted [2];
    logic [15:0] address;
    cycle_budget = 12000;

    check_reset_values();
    for (int c = 0; c < 4; c++) set_random_profile(c, ERRORS_UPTO_TWO, SEVERITY_ANY);
    response_delay_max = 4;

    // ID and MODE with strobes
    write_register(ADDR_ID, 32'h1234_5678, 4'hF, RESP_SLVERR);
    expect_register(ADDR_ID, ID_VALUE);
    write_register(ADDR_MODE, 32'h0000_00E4);
    expect_register(ADDR_MODE, 32'h0000_00E4);
    write_register(ADDR_MODE, 32'h0000_001B, 4'b0000);
    expect_register(ADDR_MODE, 32'h0000_00E4);
    write_register(ADDR_MODE, 32'hFFFF_FF1B, 4'b1110);
    expect_register(ADDR_MODE, 32'h0000_00E4);
    write_register(ADDR_MODE, 32'hFFFF_FF1B, 4'b0001);
    expect_register(ADDR_MODE, 32'h0000_001B);
    write_register(ADDR_MODE, 32'hFFFF_FFFF);
    expect_register(ADDR_MODE, 32'h0000_00FF);

    // address bits [1:0] are ignored
    expect_register(ADDR_ID | 16'h0003, ID_VALUE);
    write_register(ADDR_MODE | 16'h0002, 32'h0000_0036);
    expect_register(ADDR_MODE | 16'h0001, 32'h0000_0036);
    write_register(ADDR_MODE, 32'h0000_00FF);

    // unmapped addresses and read-only registers
    for (int i = 0; i < 14 + 6; i++) begin
      address = (i < 14) ? unmapped[i] : 16'($urandom_range(16'hFFFF, 16'h0200)) & 16'hFFFC;
      read_register(address, data, RESP_SLVERR);
      write_register(address, $urandom, 4'hF, RESP_SLVERR);
    end
    expect_register(ADDR_MODE, 32'h0000_00FF);
    for (int i = 0; i < 12; i++) write_register(read_only[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_BIST_STATUS, 32'h0);
    expect_register(ADDR_BIST_FAIL, 32'h0);
    expect_register(ADDR_BIST_FAIL_LOG, 32'h0);

    // BIST_CONTROL reads 0, and a write of 0 starts nothing
    expect_register(ADDR_BIST_CONTROL, 32'h0);
    write_register(ADDR_BIST_CONTROL, 32'h0);
    wait_cycles(40);
    expect_register(ADDR_BIST_STATUS, 32'h0);
    expect_register(ADDR_BIST_CONTROL, 32'h0);

    // a write and a read issued together: the write is served first
    for (int i = 0; i < 6; i++) begin
      value = {24'h0, 8'($urandom)};
      response_delay_max = i % 3;
      fork
        axi_write(ADDR_MODE, value, 4'hF, response[0], aborted[0]);
        axi_read(ADDR_MODE, data, response[1], aborted[1]);
      join
      if (aborted[0] || aborted[1] || response[0] !== RESP_OKAY || response[1] !== RESP_OKAY) fail("write and read issued together failed");
      if (data !== value) fail($sformatf("read issued with a write of %h to MODE returned %h", value, data));
      wait_cycles($urandom_range(5, 0));
    end
    fork
      axi_write(ADDR_PROTOCOL_STATUS, 32'hFFFF_FFFF, 4'hF, response[0], aborted[0]);
      axi_read(ADDR_ID, data, response[1], aborted[1]);
    join
    if (data !== ID_VALUE || response[0] !== RESP_OKAY || response[1] !== RESP_OKAY) fail("write and read of different registers issued together failed");

    // reads among writes that arrive back to back
    check_arbitration();

    // address and data in different cycles
    write_split(ADDR_MODE, 32'h0000_0027, 1'b1, 3);
    expect_register(ADDR_MODE, 32'h0000_0027);
    write_split(ADDR_MODE, 32'h0000_0072, 1'b0, 2);
    expect_register(ADDR_MODE, 32'h0000_0072);

    // consecutive accesses with slow and fast response ready
    for (int i = 0; i < 12; i++) begin
      response_delay_max = $urandom_range(5, 0);
      expect_register(ADDR_ID, ID_VALUE);
      expect_register(ADDR_BIST_CONTROL, 32'h0);
    end
    response_delay_max = 0;
    final_checks();
  endtask

  task automatic test_axi_arbiter();
    cycle_budget = 8000;
    for (int c = 0; c < 4; c++) set_random_profile(c, ERRORS_UPTO_TWO, SEVERITY_ANY);
    wait_cycles(100);
    check_arbitration();
    final_checks();
  endtask

  task automatic test_counters();
    bit   stop;
    logic [31:0] data;
    int   c;
    cycle_budget = 16000;
    write_register(ADDR_MODE, {24'h0, 8'($urandom)});
    for (int n = 0; n < 4; n++) set_profile(n, 80, 4, 1'b1, 70, ERRORS_ANY, SEVERITY_ANY);
    response_delay_max = 2;

    for (int round = 0; round < 16; round++) begin
      // traffic on every cycle, even cycles or odd cycles, so that counted
      // events meet both phases of axi_clk at the snapshot
      for (int n = 0; n < 4; n++) parity_gate[n] = round % 3;
      wait_cycles($urandom_range(200, 40));
      case (round % 4)
        0: read_counters($urandom_range(3, 0));
        1: for (int n = 0; n < 4; n++) read_counters(n);
        2: read_counters($urandom_range(3, 0), 1'b1);
        default: begin
          c = $urandom_range(3, 0);
          read_counters(c);
          read_counters(c);
        end
      endcase
      read_register(ADDR_LOG_DROPPED, data);
      records_dropped += data;
      if (round == 8) write_register(ADDR_MODE, {24'h0, 8'($urandom)});
    end
    response_delay_max = 0;
    final_checks();
  endtask

  task automatic test_log();
    bit   stop;
    bit   valid;
    logic [31:0] data;
    int   modes [3] = '{0, 1, 3};
    logic [7:0] mode_value;
    cycle_budget = 30000;
    for (int c = 0; c < 4; c++) mode_value[2*c +: 2] = 2'(modes[$urandom_range(2, 0)]);
    write_register(ADDR_MODE, {24'h0, mode_value});

    // Every granule has a record and both pseudo-channels present in every
    // cycle from tags 0 and 1 on, so both places always wait and each
    // channel's records must alternate, starting with pseudo-channel 0.
    for (int c = 0; c < 4; c++) order_last_pc[c] = -1;
    order_until = NEVER;
    order_check = 1'b1;
    for (int c = 0; c < 4; c++) set_profile(c, 100, 0, 1'b0, 100, ERRORS_SOME, SEVERITY_ANY);
    for (int q = 0; q < 8; q++) seen_pair[q] = 1'b0;

    stop = 1'b0;
    fork
      begin
        wait_cycles(1500);
        order_until = cycle - 20;
        stop = 1'b1;
      end
      begin
        int count;
        count = 0;
        while (!stop) begin
          read_log_record(1'b1, valid);
          if (!valid && count > 4) fail("log empty under steady errors");
          count++;
          if (count % 16 == 0) begin
            read_register(ADDR_LOG_STATUS, data);
            if (data > 256) fail($sformatf("LOG_STATUS reads %0d", data));
          end
        end
      end
    join
    drain_all();
    wait_cycles(100);
    empty_log(1'b0);
    order_check = 1'b0;
    for (int c = 0; c < 4; c++)
      if (order_last_pc[c] < 0) fail($sformatf("testbench: no log record of channel %0d in the order check", c));
    for (int q = 0; q < 8; q++)
      if (!seen_pair[q]) fail($sformatf("no log record from channel %0d pseudo-channel %0d under steady errors", q / 2, q % 2));

    // the empty log returns a record of zeros
    read_log_record(1'b1, valid);
    if (valid) fail("log returned a valid record after it was emptied");
    expect_register(ADDR_LOG_STATUS, 32'h0);
    final_checks();
  endtask

  // Two channels that must refuse BIST for one reason each, while channels
  // 2 and 3 are idle and run. Channel late gets the even tag of a pair on
  // pseudo-channel 0 in the last cycle its ready is high, after the odd tag
  // waited in the buffer, so both leave before the decision and only the
  // granule that passed in the drain window refuses. Channel blocked holds
  // four released pairs behind its stopped egress, so only the output FIFO
  // refuses.
  task automatic bist_single_refusals(input int late, input int blocked);
    int          even;
    int          odd;
    int          number;
    int          seen;
    int          presented;
    int          waited;
    logic [31:0] data;
    for (int c = 0; c < 4; c++) quiesce(c);
    for (int c = 0; c < 4; c++) manual[c] = 1'b1;
    read_register(ADDR_LOG_STATUS, data);
    if (data == 0) fail("testbench: the error log should hold records here");

    for (int c = 0; c < 2; c++) begin
      if (issued[c] % 2 == 1) begin
        take_tag(c, number);
        send_legal(c, number);
      end
    end
    quiesce(late);
    quiesce(blocked);
    take_tag(late, even);
    take_tag(late, odd);
    send_legal(late, odd);

    // pairs in one cycle each, so that every FIFO place holds two granules
    ready_pct[blocked] = 0;
    for (int i = 0; i < 4; i++) begin
      take_tag(blocked, number);
      post_direct(blocked, 0, DIRECT_LEGAL, WHEN_READY, number, tag_of(number), make_random_stimulus(ERRORS_UPTO_TWO, SEVERITY_ANY), 4'b0000);
      take_tag(blocked, number);
      post_direct(blocked, 1, DIRECT_LEGAL, WHEN_READY, number, tag_of(number), make_random_stimulus(ERRORS_UPTO_TWO, SEVERITY_ANY), 4'b0000);
      wait_direct(blocked, 0);
      wait_direct(blocked, 1);
    end
    waited = 0;
    while (credits[blocked] != ENTRIES || credits[late] != ENTRIES - 2) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("testbench: channels %0d and %0d did not release before the BIST start", blocked, late));
        break;
      end
    end

    for (int c = 0; c < 4; c++) begin
      ready_low_run[c] = 0;
      ready_low_longest[c] = 0;
      ready_fall[c] = -1;
    end
    bist_watch = 1'b1;
    seen = handshakes;
    fork
      write_register(ADDR_BIST_CONTROL, 32'h1);
      begin
        while (handshakes == seen) @(negedge clk);
        direct_at[late][0] = last_handshake_cycle + bist_ready_delay[late] - 1;
        post_direct(late, 0, DIRECT_LEGAL, WHEN_AT_CYCLE, even, tag_of(even), make_random_stimulus(ERRORS_UPTO_TWO, SEVERITY_ANY), 4'b0000);
        wait_direct(late, 0);
      end
    join
    bist_check(32'h0000_0042 | (32'h4 << late) | (32'h4 << blocked), 1000, cycle);
    bist_watch = 1'b0;

    presented = board_cycle[late][even % 512];
    if (ready_fall[late] - presented < 1 || ready_fall[late] - presented > 2)
      fail($sformatf("testbench: channel %0d granule presented in cycle %0d, but ready fell in cycle %0d", late, presented, ready_fall[late]));
    for (int c = 0; c < 4; c++) begin
      if ((c == late || c == blocked) && ready_low_longest[c] > 40)
        fail($sformatf("channel %0d: ready low for %0d cycles although BIST was refused", c, ready_low_longest[c]));
      if (c != late && c != blocked && ready_low_longest[c] < 1000)
        fail($sformatf("channel %0d: ready low for only %0d cycles during BIST", c, ready_low_longest[c]));
    end
    ready_pct[blocked] = 100;
    for (int c = 0; c < 4; c++) manual[c] = 1'b0;
    for (int c = 0; c < 4; c++) quiesce(c);
  endtask

  task automatic test_bist();
    int          held;
    int          tag;
    logic [31:0] status;
    logic [31:0] data;
    int          start;
    int          handshake;
    cycle_budget = 22000;

    // release pointers away from 0, a few records in the log
    for (int c = 0; c < 4; c++) set_random_profile(c, ERRORS_NONE, SEVERITY_ZERO);
    error_profile[0] = ERRORS_ONE;
    wait_cycles(40);
    error_profile[0] = ERRORS_NONE;
    wait_cycles(250);

    // channel 0 busy with egress blocked, channel 1 stalled behind a missing
    // tag, channels 2 and 3 idle, the log holding records
    quiesce(1);
    manual[1] = 1'b1;
    take_tag(1, held);
    take_tag(1, tag);
    send_legal(1, tag);
    quiesce(2);
    quiesce(3);
    set_profile(0, 100, 0, 1'b0, 10, ERRORS_NONE, SEVERITY_ZERO);
    wait_cycles(100);
    for (int c = 0; c < 4; c++) begin
      ready_low_run[c] = 0;
      ready_low_longest[c] = 0;
      ready_fall[c] = -1;
    end
    bist_watch = 1'b1;
    write_register(ADDR_BIST_CONTROL, 32'h1);
    start = cycle;
    handshake = last_handshake_cycle;
    read_register(ADDR_BIST_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("BIST_STATUS reads %h just after the start, expected busy", status));
    wait_cycles(100);
    send_drop(3, 0, WHEN_NOT_READY, tag_of(issued[3]) & 8'hFE, FLAG_NOT_READY);
    bist_check(32'h0000_004E, 1000, start);
    bist_watch = 1'b0;

    // Cycles from the write's handshake to the fall of each ready, which
    // the drain-window check below aims at
    for (int c = 0; c < 4; c++) begin
      bist_ready_delay[c] = ready_fall[c] - handshake;
      if (ready_fall[c] < 0 || bist_ready_delay[c] < 3) fail($sformatf("testbench: ing_ch%0d_ready fell %0d cycles after the BIST start", c, bist_ready_delay[c]));
    end
    for (int c = 0; c < 2; c++)
      if (ready_low_longest[c] > 40) fail($sformatf("channel %0d: ready low for %0d cycles although BIST was refused", c, ready_low_longest[c]));
    for (int c = 2; c < 4; c++)
      if (ready_low_longest[c] < 1000) fail($sformatf("channel %0d: ready low for only %0d cycles during BIST", c, ready_low_longest[c]));
    send_legal(1, held);
    quiesce(1);
    manual[1] = 1'b0;
    for (int c = 0; c < 4; c++) set_random_profile(c, ERRORS_NONE, SEVERITY_ZERO);
    wait_cycles(300);

    // idle block: every part runs; a second start while busy has no effect
    drain_all();
    wait_cycles(50);
    empty_log(1'b1);
    expect_register(ADDR_LOG_STATUS, 32'h0);
    for (int c = 0; c < 4; c++) begin
      ready_low_run[c] = 0;
      ready_low_longest[c] = 0;
    end
    bist_watch = 1'b1;
    write_register(ADDR_BIST_CONTROL, 32'h1);
    start = cycle;
    begin
      int waited;
      waited = 0;
      while (!(ing_ready[0] === 1'b1 && ing_ready[1] === 1'b1 && ing_ready[2] === 1'b1 && ing_ready[3] === 1'b1) || waited < 100) begin
        wait_cycles(1);
        waited++;
        if (waited > 6000) begin
          fail("channels never finished BIST");
          break;
        end
      end
    end
    read_register(ADDR_BIST_STATUS, status);
    if (status[0] !== 1'b1) fail("testbench: the log BIST should still be busy after the channels finished");
    begin
      int longest_before [4];
      for (int c = 0; c < 4; c++) begin
        longest_before[c] = ready_low_longest[c];
        ready_low_run[c] = 0;
        ready_low_longest[c] = 0;
      end
      write_register(ADDR_BIST_CONTROL, 32'h1);
      bist_check(32'h0000_0002, 2000, start);
      for (int c = 0; c < 4; c++) begin
        if (ready_low_longest[c] > 0) fail($sformatf("channel %0d: a start while busy started its BIST again", c));
        if (longest_before[c] < 1000) fail($sformatf("channel %0d: ready low for only %0d cycles during BIST", c, longest_before[c]));
      end
    end
    bist_watch = 1'b0;

    // traffic continues after the tag last released
    for (int c = 0; c < 4; c++) set_random_profile(c, ERRORS_UPTO_TWO, SEVERITY_ANY);
    wait_cycles(400);

    // a start with a granule still in the decoder of channel 0
    for (int c = 1; c < 4; c++) quiesce(c);
    set_profile(0, 100, 0, 1'b0, 100, ERRORS_UPTO_TWO, SEVERITY_ANY);
    read_register(ADDR_LOG_STATUS, data);
    if (data == 0) fail("testbench: the error log should hold records here");
    write_register(ADDR_BIST_CONTROL, 32'h1);
    bist_check(32'h0000_0046, 1000, cycle);
    for (int c = 0; c < 4; c++) set_random_profile(c, ERRORS_UPTO_TWO, SEVERITY_ANY);
    wait_cycles(300);

    // refusals that each rest on one condition, on channels 0 and 1 in turn
    bist_single_refusals(0, 1);
    bist_single_refusals(1, 0);
    for (int c = 0; c < 4; c++) set_random_profile(c, ERRORS_UPTO_TWO, SEVERITY_ANY);
    wait_cycles(200);
    final_checks();
  endtask

  // Run selection
  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    build_tables();
    power_on_reset();
    case (test_name)
      "workload":     test_workload(1'b0);
      "backpressure": test_workload(1'b1);
      "ordering":     test_ordering();
      "errors":       test_errors();
      "protocol":     test_protocol();
      "reset_core":   test_reset_core();
      "reset_axi":    test_reset_axi();
      "reset_both":   test_reset_both();
      "axi_regs":     test_axi_regs();
      "axi_arbiter":  test_axi_arbiter();
      "counters":     test_counters();
      "log":          test_log();
      "bist":         test_bist();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(10);
    $display("%s: %0d cycles, %0d granules checked, %0d log records checked", test_name, cycle, granules_checked, records_checked);
    if (verbose) $display("record write delay after presentation: %0d to %0d cycles", record_delay_min, record_delay_max);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", failures);
    $finish;
  end

endmodule
