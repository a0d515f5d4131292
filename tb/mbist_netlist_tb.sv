// Memory BIST on a gate-level netlist, started at the partition pins or over AXI
`timescale 1ns/1ps

module mbist_netlist_tb;

  localparam int TIMEOUT = 20000;

  logic clk = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    $display("%-16s %08h  expected %08h", what, seen, expected);
    if (seen !== expected) errors++;
  endtask

`ifdef TOP_LEVEL

  localparam logic [15:0] BIST_CONTROL = 16'h0010;
  localparam logic [15:0] BIST_STATUS = 16'h0014;
  localparam logic [15:0] BIST_FAIL = 16'h0018;
  localparam logic [15:0] BIST_FAIL_LOG = 16'h001C;

  logic axi_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic [15:0] axi_awaddr = '0;
  logic [15:0] axi_araddr = '0;
  logic [31:0] axi_wdata = '0;
  logic axi_awvalid = 1'b0;
  logic axi_wvalid = 1'b0;
  logic axi_arvalid = 1'b0;
  wire  axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  wire  [1:0] axi_bresp, axi_rresp;
  wire  [31:0] axi_rdata;
  wire  [3:0] ready;

  // axi_clk is clk divided by two, rising with it. It moves with a blocking
  // assignment, so that both clocks have risen before any register updates.
  always @(posedge clk) axi_clk = ~axi_clk;

`define INGRESS(n, m) .ing_ch``n``_pc``m``_valid(1'b0), .ing_ch``n``_pc``m``_codeword(288'd0), \
                      .ing_ch``n``_pc``m``_severity(2'd0), .ing_ch``n``_pc``m``_tag(8'd0)

  brockville_ecc dut (
    .clk (clk), .axi_clk (axi_clk), .rst_core_n (rst_core_n), .rst_axi_n (rst_axi_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (40'd0), .scan_out (),
    `INGRESS(0, 0), `INGRESS(0, 1), `INGRESS(1, 0), `INGRESS(1, 1),
    `INGRESS(2, 0), `INGRESS(2, 1), `INGRESS(3, 0), `INGRESS(3, 1),
    .ing_ch0_ready (ready[0]), .ing_ch1_ready (ready[1]), .ing_ch2_ready (ready[2]), .ing_ch3_ready (ready[3]),
    .egr_ch0_ready (1'b1), .egr_ch1_ready (1'b1), .egr_ch2_ready (1'b1), .egr_ch3_ready (1'b1),
    .axi_awaddr (axi_awaddr), .axi_awvalid (axi_awvalid), .axi_awready (axi_awready),
    .axi_wdata (axi_wdata), .axi_wstrb (4'hF), .axi_wvalid (axi_wvalid), .axi_wready (axi_wready),
    .axi_bresp (axi_bresp), .axi_bvalid (axi_bvalid), .axi_bready (1'b1),
    .axi_araddr (axi_araddr), .axi_arvalid (axi_arvalid), .axi_arready (axi_arready),
    .axi_rdata (axi_rdata), .axi_rresp (axi_rresp), .axi_rvalid (axi_rvalid), .axi_rready (1'b1)
  );

  // Inputs move at a falling edge of clk while axi_clk is high, and outputs
  // are read at the falling edge just before the next rising edge of axi_clk
  task automatic drive_point();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  task automatic sample_point();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic expire(inout int waited, input string what);
    if (++waited > 100) $fatal(1, "MBIST FAIL: no %s", what);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    drive_point();
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    waited = 0;
    do begin sample_point(); expire(waited, "axi_awready"); end while (axi_awready !== 1'b1);
    drive_point();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    waited = 0;
    do begin sample_point(); expire(waited, "axi_bvalid"); end while (axi_bvalid !== 1'b1);
    if (axi_bresp !== 2'b00) $fatal(1, "MBIST FAIL: write to %h answered %b", address, axi_bresp);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    drive_point();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    do begin sample_point(); expire(waited, "axi_arready"); end while (axi_arready !== 1'b1);
    drive_point();
    axi_arvalid = 1'b0;
    waited = 0;
    do begin sample_point(); expire(waited, "axi_rvalid"); end while (axi_rvalid !== 1'b1);
    if (axi_rresp !== 2'b00) $fatal(1, "MBIST FAIL: read of %h answered %b", address, axi_rresp);
    data = axi_rdata;
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] value;
    int start;

    // Both resets for 40 core cycles, then the AXI domain first
    repeat (40) @(negedge clk);
    rst_axi_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_core_n = 1'b1;
    repeat (20) @(negedge clk);
    if (ready !== 4'hF) $fatal(1, "MBIST FAIL: ing_chN_ready reads %b after reset", ready);

    axi_write(BIST_CONTROL, 32'h1);
    start = cycle;
    do begin
      repeat (50) @(negedge clk);
      axi_read(BIST_STATUS, status);
      if (cycle - start > TIMEOUT) $fatal(1, "MBIST FAIL: BIST_STATUS %h, still busy", status);
    end while (status[0] !== 1'b0);
    $display("BIST finished within %0d cycles of the start", cycle - start);

    check("BIST_STATUS", status, 32'h2);
    axi_read(BIST_FAIL, value);
    check("BIST_FAIL", value, 32'h0);
    axi_read(BIST_FAIL_LOG, value);
    check("BIST_FAIL_LOG", value, 32'h0);
    if (cycle - start < 2560) begin
      $display("BIST took %0d cycles, fewer than March C- needs on 256 rows", cycle - start);
      errors++;
    end
    if (errors != 0) $fatal(1, "MBIST FAIL: %0d mismatches", errors);
    $display("MBIST PASS");
    $finish;
  end

`else

  logic rst_n = 1'b0;
  logic mbist_start = 1'b0;
  wire  mbist_busy, mbist_refused, in_ready;
  wire  [7:0] mbist_fail;

  ecc_channel dut (
    .clk (clk), .rst_n (rst_n), .cfg_mode (2'd0),
    .in_pc0_valid (1'b0), .in_pc0_codeword (288'd0), .in_pc0_severity (2'd0), .in_pc0_tag (8'd0),
    .in_pc1_valid (1'b0), .in_pc1_codeword (288'd0), .in_pc1_severity (2'd0), .in_pc1_tag (8'd0),
    .in_ready (in_ready), .out_ready (1'b1), .log_ready (1'b0),
    .mbist_start (mbist_start), .mbist_busy (mbist_busy), .mbist_refused (mbist_refused), .mbist_fail (mbist_fail),
    .scan_en (1'b0), .scan_in (8'd0), .scan_out ()
  );

  initial begin
    int start;

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    if (in_ready !== 1'b1) $fatal(1, "MBIST FAIL: in_ready reads %b after reset", in_ready);

    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
    start = cycle;
    while (mbist_busy !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > 10) $fatal(1, "MBIST FAIL: mbist_busy did not rise");
    end
    while (mbist_busy !== 1'b0) begin
      @(negedge clk);
      if (cycle - start > TIMEOUT) $fatal(1, "MBIST FAIL: mbist_busy still high");
    end
    $display("BIST took %0d cycles", cycle - start);

    check("mbist_refused", 32'(mbist_refused), 32'h0);
    check("mbist_fail", 32'(mbist_fail), 32'h0);
    // March C- is ten operations a row
    if (cycle - start < 1280) begin
      $display("BIST took %0d cycles, fewer than March C- needs on 128 rows", cycle - start);
      errors++;
    end
    repeat (4) @(negedge clk);
    check("in_ready", 32'(in_ready), 32'h1);
    if (errors != 0) $fatal(1, "MBIST FAIL: %0d mismatches", errors);
    $display("MBIST PASS");
    $finish;
  end

`endif

endmodule
