// Scan shift through every chain of a gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are left open: nothing they drive may reach a chain
`ifdef TOP_LEVEL
  brockville_ecc dut (
    .clk        (clk),
    .axi_clk    (1'b0),
    .rst_core_n (1'b1),
    .rst_axi_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  ecc_channel dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #5 clk = ~clk;

  // Length and inversion parity of each chain, traced from the netlist
  logic [19:0] chain_info [CHAINS];
  int unsigned length [CHAINS];
  logic parity [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    string chains_file;
    int unsigned seed;
    int extra;
    int longest;
    int total_errors;

    if (!$value$plusargs("chains=%s", chains_file)) $fatal(1, "no +chains=FILE");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("extra=%d", extra)) extra = 256;
    $readmemh(chains_file, chain_info);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_info[c] === 'x || chain_info[c][19:4] == 16'hffff) $fatal(1, "chain %0d has no length", c);
      length[c] = chain_info[c][19:4];
      parity[c] = chain_info[c][0];
      if (length[c] > longest) longest = length[c];
      errors[c] = 0;
      checked[c] = 0;
    end
    if (longest + extra > MAX_CYCLES) $fatal(1, "chains too long for the bench");
    void'($urandom(seed));

    // Bit j enters at rising edge j; after edge j the last flop holds bit j - length + 1
    @(negedge clk);
    for (int j = 0; j < longest + extra; j++) begin
      sent[j] = CHAINS'({$urandom, $urandom});
      scan_in = sent[j];
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        int first;
        first = j - int'(length[c]) + 1;
        if (first < 0) continue;
        checked[c]++;
        if (scan_out[c] !== (sent[first][c] ^ parity[c])) begin
          if (errors[c] < 3)
            $display("chain %0d: scan_out %b after edge %0d, expected %b (bit %0d)",
                     c, scan_out[c], j, sent[first][c] ^ parity[c], first);
          errors[c]++;
        end
      end
    end

    total_errors = 0;
    $display("chain  length  parity  checked  errors");
    for (int c = 0; c < CHAINS; c++) begin
      $display("%5d  %6d  %6d  %7d  %6d", c, length[c], parity[c], checked[c], errors[c]);
      total_errors += errors[c];
    end
    if (total_errors != 0) $fatal(1, "SCAN SHIFT FAIL: %0d mismatches", total_errors);
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
