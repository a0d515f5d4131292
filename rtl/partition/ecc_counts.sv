// Per-cycle event counts of one channel for the top's counters
module ecc_counts (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      decoded_valid,
  input  logic [1:0][1:0] decoded_status,
  input  logic [1:0][1:0] decoded_severity,
  input  logic [1:0][1:0] decoded_symbols,
  input  logic [1:0]      protocol_dropped,
  input  logic [1:0]      log_dropped,
  output logic [1:0]      cnt_granules,
  output logic [1:0]      cnt_ondie_corrected,
  output logic [1:0]      cnt_corrected,
  output logic [1:0]      cnt_poisoned,
  output logic [2:0]      cnt_symbols,
  output logic [1:0]      cnt_protocol,
  output logic [1:0]      cnt_log_dropped
);

  logic [1:0]      ondie_corrected;
  logic [1:0]      corrected;
  logic [1:0]      poisoned;
  logic [1:0][1:0] symbols;

  for (genvar pc = 0; pc < 2; pc++) begin : g_pc
    assign ondie_corrected[pc] = decoded_valid[pc] && decoded_severity[pc] == 2'b01;
    assign corrected[pc] = decoded_valid[pc] && decoded_status[pc] == 2'b01;
    assign poisoned[pc] = decoded_valid[pc] && decoded_status[pc] == 2'b10;
    assign symbols[pc] = decoded_valid[pc] ? decoded_symbols[pc] : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_granules <= '0;
      cnt_ondie_corrected <= '0;
      cnt_corrected <= '0;
      cnt_poisoned <= '0;
      cnt_symbols <= '0;
      cnt_protocol <= '0;
      cnt_log_dropped <= '0;
    end else begin
      cnt_granules <= 2'(decoded_valid[0]) + 2'(decoded_valid[1]);
      cnt_ondie_corrected <= 2'(ondie_corrected[0]) + 2'(ondie_corrected[1]);
      cnt_corrected <= 2'(corrected[0]) + 2'(corrected[1]);
      cnt_poisoned <= 2'(poisoned[0]) + 2'(poisoned[1]);
      cnt_symbols <= 3'(symbols[0]) + 3'(symbols[1]);
      cnt_protocol <= 2'(protocol_dropped[0]) + 2'(protocol_dropped[1]);
      cnt_log_dropped <= 2'(log_dropped[0]) + 2'(log_dropped[1]);
    end
  end

endmodule
