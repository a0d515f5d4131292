// Four-state run of the RTL: no control output is X or Z once reset has acted
`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 40;
  localparam int CHECK_FROM = 32;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // Each cycle checks the outputs in the same order, so a slot names one output
  string names [$];
  int    unknown [$];
  int    slot;

  function automatic void watch(input string name, input logic [287:0] value);
    if (slot == names.size()) begin
      names.push_back(name);
      unknown.push_back(0);
    end
    if ($isunknown(value)) begin
      if (unknown[slot] == 0) $display("cycle %0d: %s is unknown", cycle, name);
      unknown[slot]++;
    end
    slot++;
  endfunction

  function automatic int summary();
    int total = 0;
    $display("output                     unknown cycles");
    foreach (names[k]) begin
      $display("%-26s %6d", names[k], unknown[k]);
      total += unknown[k];
    end
    return total;
  endfunction

  // Stimulus shared by both levels: a pair of clean granules and a pair
  // corrected on die, so that a log record is sent, on tags 0 to 3
  logic       valid [2];
  logic [7:0] tag [2];
  logic [1:0] severity [2];

  task automatic send_pairs();
    for (int pair = 0; pair < 2; pair++) begin
      @(negedge clk);
      for (int pc = 0; pc < 2; pc++) begin
        valid[pc] = 1'b1;
        tag[pc] = 8'(2 * pair + pc);
        severity[pc] = pair == 0 ? 2'b00 : 2'b01;
      end
    end
    @(negedge clk);
    valid = '{1'b0, 1'b0};
  endtask

  initial begin
    valid = '{1'b0, 1'b0};
    tag = '{8'd0, 8'd0};
    severity = '{2'd0, 2'd0};
  end

`ifdef TOP_LEVEL

  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  wire  [3:0] ing_ready;
  wire  [3:0][1:0] ing_release;
  wire  [7:0]  egr_valid;
  wire  [63:0] egr_tag;
  wire  [15:0] egr_status;
  wire  axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  wire  [1:0] axi_bresp, axi_rresp;
  wire  [31:0] axi_rdata;
  wire  [39:0] scan_out;

  // axi_clk is clk divided by two, rising with it. It moves with a blocking
  // assignment, so that both clocks have risen before any register updates.
  always @(posedge clk) axi_clk = ~axi_clk;

  // Traffic on channel 0 only; the other channels stay idle
`define INGRESS(n, m) .ing_ch``n``_pc``m``_valid(n == 0 ? valid[m] : 1'b0), .ing_ch``n``_pc``m``_codeword(288'd0), \
                      .ing_ch``n``_pc``m``_severity(severity[m]), .ing_ch``n``_pc``m``_tag(tag[m])
`define CHANNEL(n) .ing_ch``n``_ready(ing_ready[n]), .ing_ch``n``_release(ing_release[n]), .egr_ch``n``_ready(1'b1), \
  .egr_ch``n``_lane0_valid(egr_valid[2*n]), .egr_ch``n``_lane0_tag(egr_tag[16*n +: 8]), .egr_ch``n``_lane0_status(egr_status[4*n +: 2]), \
  .egr_ch``n``_lane1_valid(egr_valid[2*n+1]), .egr_ch``n``_lane1_tag(egr_tag[16*n+8 +: 8]), .egr_ch``n``_lane1_status(egr_status[4*n+2 +: 2]), \
  .egr_ch``n``_lane0_data(), .egr_ch``n``_lane1_data()

  brockville_ecc dut (
    .clk (clk), .axi_clk (axi_clk), .rst_core_n (rst_n), .rst_axi_n (rst_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (40'd0), .scan_out (scan_out),
    `INGRESS(0, 0), `INGRESS(0, 1), `INGRESS(1, 0), `INGRESS(1, 1),
    `INGRESS(2, 0), `INGRESS(2, 1), `INGRESS(3, 0), `INGRESS(3, 1),
    `CHANNEL(0), `CHANNEL(1), `CHANNEL(2), `CHANNEL(3),
    .axi_awaddr (16'd0), .axi_awvalid (1'b0), .axi_awready (axi_awready),
    .axi_wdata (32'd0), .axi_wstrb (4'd0), .axi_wvalid (1'b0), .axi_wready (axi_wready),
    .axi_bresp (axi_bresp), .axi_bvalid (axi_bvalid), .axi_bready (1'b1),
    .axi_araddr (axi_araddr), .axi_arvalid (axi_arvalid), .axi_arready (axi_arready),
    .axi_rdata (axi_rdata), .axi_rresp (axi_rresp), .axi_rvalid (axi_rvalid), .axi_rready (1'b1)
  );

  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      slot = 0;
      for (int n = 0; n < 4; n++) begin
        watch($sformatf("ing_ch%0d_ready", n), ing_ready[n]);
        watch($sformatf("ing_ch%0d_release", n), ing_release[n]);
        for (int l = 0; l < 2; l++) begin
          watch($sformatf("egr_ch%0d_lane%0d_valid", n, l), egr_valid[2*n+l]);
          // Tag and status belong to the granule, like its data, and must be
          // known only while its valid is high
          watch($sformatf("egr_ch%0d_lane%0d_tag with valid", n, l), egr_valid[2*n+l] === 1'b1 ? egr_tag[8*(2*n+l) +: 8] : 8'd0);
          watch($sformatf("egr_ch%0d_lane%0d_status with valid", n, l), egr_valid[2*n+l] === 1'b1 ? egr_status[2*(2*n+l) +: 2] : 2'd0);
        end
      end
      watch("axi_awready", axi_awready);
      watch("axi_wready", axi_wready);
      watch("axi_bvalid", axi_bvalid);
      watch("axi_bresp", axi_bresp);
      watch("axi_arready", axi_arready);
      watch("axi_rvalid", axi_rvalid);
      watch("axi_rresp", axi_rresp);
      // Read data is a data bus, and must be known only with a response
      watch("axi_rdata with axi_rvalid", axi_rvalid === 1'b1 ? axi_rdata : 32'd0);
      watch("scan_out", scan_out);
    end
  end

  // Reads of ID and LOG_STATUS, with the address held until it is taken
  task automatic axi_read(input logic [15:0] address);
    do @(negedge clk); while (axi_clk !== 1'b1);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do @(negedge clk); while (!(axi_clk === 1'b0 && axi_arready === 1'b1) && cycle < RUN_CYCLES);
    do @(negedge clk); while (axi_clk !== 1'b1);
    axi_arvalid = 1'b0;
    do @(negedge clk); while (!(axi_clk === 1'b0 && axi_rvalid === 1'b1) && cycle < RUN_CYCLES);
    $display("cycle %0d: read of %h returns %h", cycle, address, axi_rdata);
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    send_pairs();
    axi_read(16'h0000);
    axi_read(16'h0020);
    wait (cycle >= RUN_CYCLES);
    if (summary() != 0) $fatal(1, "FOUR STATE FAIL");
    $display("FOUR STATE PASS");
    $finish;
  end

`else

  logic rst_n = 1'b0;
  logic log_ready = 1'b0;
  wire  in_ready, out_lane0_valid, out_lane1_valid, log_valid, mbist_busy, mbist_refused;
  wire  [1:0] in_release, out_lane0_status, out_lane1_status;
  wire  [7:0] out_lane0_tag, out_lane1_tag, mbist_fail, scan_out;
  wire  [1:0] cnt_granules, cnt_ondie_corrected, cnt_corrected, cnt_poisoned, cnt_protocol, cnt_log_dropped;
  wire  [2:0] cnt_symbols;
  wire  [3:0] protocol_flags;

  ecc_channel dut (
    .clk (clk), .rst_n (rst_n), .cfg_mode (2'd0),
    .in_pc0_valid (valid[0]), .in_pc0_codeword (288'd0), .in_pc0_severity (severity[0]), .in_pc0_tag (tag[0]),
    .in_pc1_valid (valid[1]), .in_pc1_codeword (288'd0), .in_pc1_severity (severity[1]), .in_pc1_tag (tag[1]),
    .in_ready (in_ready), .in_release (in_release),
    .out_lane0_valid (out_lane0_valid), .out_lane0_data (), .out_lane0_tag (out_lane0_tag), .out_lane0_status (out_lane0_status),
    .out_lane1_valid (out_lane1_valid), .out_lane1_data (), .out_lane1_tag (out_lane1_tag), .out_lane1_status (out_lane1_status),
    .out_ready (1'b1), .log_valid (log_valid), .log_record (), .log_ready (log_ready),
    .cnt_granules (cnt_granules), .cnt_ondie_corrected (cnt_ondie_corrected), .cnt_corrected (cnt_corrected),
    .cnt_poisoned (cnt_poisoned), .cnt_symbols (cnt_symbols), .cnt_protocol (cnt_protocol),
    .cnt_log_dropped (cnt_log_dropped), .protocol_flags (protocol_flags),
    .mbist_start (1'b0), .mbist_busy (mbist_busy), .mbist_refused (mbist_refused), .mbist_fail (mbist_fail),
    .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out)
  );

  // The top's answer to each record, one cycle later
  always @(negedge clk) log_ready <= log_valid === 1'b1;

  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      slot = 0;
      watch("in_ready", in_ready);
      watch("in_release", in_release);
      watch("out_lane0_valid", out_lane0_valid);
      watch("out_lane0_tag with valid", out_lane0_valid === 1'b1 ? out_lane0_tag : 8'd0);
      watch("out_lane0_status with valid", out_lane0_valid === 1'b1 ? out_lane0_status : 2'd0);
      watch("out_lane1_valid", out_lane1_valid);
      watch("out_lane1_tag with valid", out_lane1_valid === 1'b1 ? out_lane1_tag : 8'd0);
      watch("out_lane1_status with valid", out_lane1_valid === 1'b1 ? out_lane1_status : 2'd0);
      watch("log_valid", log_valid);
      watch("cnt_granules", cnt_granules);
      watch("cnt_ondie_corrected", cnt_ondie_corrected);
      watch("cnt_corrected", cnt_corrected);
      watch("cnt_poisoned", cnt_poisoned);
      watch("cnt_symbols", cnt_symbols);
      watch("cnt_protocol", cnt_protocol);
      watch("cnt_log_dropped", cnt_log_dropped);
      watch("protocol_flags", protocol_flags);
      watch("mbist_busy", mbist_busy);
      watch("mbist_refused", mbist_refused);
      watch("mbist_fail", mbist_fail);
      watch("scan_out", scan_out);
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    send_pairs();
    wait (cycle >= RUN_CYCLES);
    if (summary() != 0) $fatal(1, "FOUR STATE FAIL");
    $display("FOUR STATE PASS");
    $finish;
  end

`endif

endmodule
