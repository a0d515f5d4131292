// Core-domain register file and the core side of the AXI request handshake.
// The AXI side holds request high with a stable address and data. We start
// an access when request is high and both ack and busy are low, register the
// decoded selects, act in the next cycle (the one-cycle pulse) and then raise
// ack, with the read data and response held in registers until the next
// access. Ack falls once request has fallen. A LOG_DATA0 read completes only
// when the error log has loaded the record into its holding register, and a
// MODE write only when the new mode has passed the MODE_STAGES pipeline stages
// to the partitions, so that its response is ordered against the ingress pins.
module register_file #(
  parameter int MODE_STAGES = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // request from the AXI domain
  input  logic                  request,
  input  logic                  request_write,
  input  logic [15:2]           request_address,
  input  logic [15:0]           request_data,
  input  logic [1:0]            request_strobe,
  output logic                  ack,
  output logic                  busy,
  output logic [31:0]           read_data,
  output logic                  error,

  // configuration and protocol status
  output logic [7:0]            mode,
  input  logic [3:0][3:0]       protocol_flags,

  // counters
  output logic [3:0]            counter_snapshot,
  input  logic [3:0][31:0]      counter_granules,
  input  logic [3:0][5:1][31:0] counter_held,
  input  logic [3:0]            counter_held_valid,

  // error log
  output logic                  log_take,
  input  logic                  log_taken,
  input  logic [95:0]           log_holding,
  input  logic                  log_holding_valid,
  input  logic [8:0]            log_count,
  output logic                  log_dropped_clear,
  input  logic [31:0]           log_dropped,

  // memory BIST
  output logic                  bist_start,
  input  logic                  bist_busy,
  input  logic                  bist_done,
  input  logic [3:0]            bist_refused,
  input  logic                  bist_log_refused,
  input  logic [31:0]           bist_fail,
  input  logic [1:0]            bist_log_fail
);

  localparam logic [31:0] ID_VALUE = 32'h4245_4343;

  // Word offsets
  localparam logic [15:2] OFFSET_ID = 14'h0000;
  localparam logic [15:2] OFFSET_MODE = 14'h0001;
  localparam logic [15:2] OFFSET_PROTOCOL_STATUS = 14'h0002;
  localparam logic [15:2] OFFSET_BIST_CONTROL = 14'h0004;
  localparam logic [15:2] OFFSET_BIST_STATUS = 14'h0005;
  localparam logic [15:2] OFFSET_BIST_FAIL = 14'h0006;
  localparam logic [15:2] OFFSET_BIST_FAIL_LOG = 14'h0007;
  localparam logic [15:2] OFFSET_LOG_STATUS = 14'h0008;
  localparam logic [15:2] OFFSET_LOG_DROPPED = 14'h0009;
  localparam logic [15:2] OFFSET_LOG_DATA = 14'h000C;
  localparam logic [15:7] OFFSET_COUNTERS = 9'h002;

  logic                 start;
  logic                 pulse;
  logic                 complete;

  logic                 access_write;
  logic                 access_error;
  logic                 select_id;
  logic                 select_mode;
  logic                 select_protocol;
  logic                 select_bist_control;
  logic                 select_bist_status;
  logic                 select_bist_fail;
  logic                 select_bist_fail_log;
  logic                 select_log_status;
  logic                 select_log_dropped;
  logic [2:0]           select_log_data;
  logic [3:0][5:0]      select_counter;

  logic [3:0]           decode_log_data;
  logic [3:0][5:0]      decode_counter;
  logic                 decode_writable;
  logic                 decode_mapped;

  logic [15:0]          protocol_status;
  logic [15:0]          protocol_set;
  logic [15:0]          protocol_clear;
  logic [23:0][31:0]    counter_read;
  logic [31:0]          read_value;
  logic                 log_data0_read;
  logic                 mode_write;
  logic [MODE_STAGES-1:0] mode_travel;
  logic [2:0][31:0]     log_word;

  // Handshake
  assign start = request && !ack && !busy;
  assign log_data0_read = select_log_data[0] && !access_write;
  assign mode_write = select_mode && access_write;
  assign complete = pulse ? !log_data0_read && !mode_write : log_taken || mode_travel[MODE_STAGES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse <= 1'b0;
      mode_travel <= '0;
      busy <= 1'b0;
      ack <= 1'b0;
    end else begin
      pulse <= start;
      mode_travel <= MODE_STAGES'({mode_travel, pulse && mode_write});
      if (start) begin
        busy <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
      end
      if (complete) begin
        ack <= 1'b1;
      end else if (!request) begin
        ack <= 1'b0;
      end
    end
  end

  // Address decode
  for (genvar n = 0; n < 4; n++) begin : gen_decode
    assign decode_log_data[n] = request_address == OFFSET_LOG_DATA + 14'(n);
    for (genvar k = 0; k < 6; k++) begin : gen_counter
      assign decode_counter[n][k] = request_address[15:7] == OFFSET_COUNTERS
                                 && request_address[6:5] == 2'(n)
                                 && request_address[4:2] == 3'(k);
    end
  end

  assign decode_writable = request_address == OFFSET_MODE
                        || request_address == OFFSET_PROTOCOL_STATUS
                        || request_address == OFFSET_BIST_CONTROL;

  assign decode_mapped = (request_address <= OFFSET_BIST_CONTROL && request_address != 14'h0003)
                      || (request_address >= OFFSET_BIST_STATUS && request_address <= OFFSET_LOG_DROPPED)
                      || decode_log_data != '0
                      || decode_counter != '0;

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= request_write;
      access_error <= !decode_mapped || (request_write && !decode_writable);
      select_id <= request_address == OFFSET_ID;
      select_mode <= request_address == OFFSET_MODE;
      select_protocol <= request_address == OFFSET_PROTOCOL_STATUS;
      select_bist_control <= request_address == OFFSET_BIST_CONTROL;
      select_bist_status <= request_address == OFFSET_BIST_STATUS;
      select_bist_fail <= request_address == OFFSET_BIST_FAIL;
      select_bist_fail_log <= request_address == OFFSET_BIST_FAIL_LOG;
      select_log_status <= request_address == OFFSET_LOG_STATUS;
      select_log_dropped <= request_address == OFFSET_LOG_DROPPED;
      select_log_data <= decode_log_data[2:0];
      select_counter <= decode_counter;
    end
  end

  // Strobes of the pulse cycle
  for (genvar n = 0; n < 4; n++) begin : gen_snapshot
    assign counter_snapshot[n] = pulse && !access_write && select_counter[n][0];
  end

  assign log_take = pulse && log_data0_read;
  assign log_dropped_clear = pulse && !access_write && select_log_dropped;
  assign bist_start = pulse && access_write && select_bist_control && request_strobe[0] && request_data[0];

  // MODE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= '0;
    end else if (pulse && access_write && select_mode && request_strobe[0]) begin
      mode <= request_data[7:0];
    end
  end

  // PROTOCOL_STATUS, write 1 to clear. A flag in the cycle of the clear wins.
  for (genvar n = 0; n < 4; n++) begin : gen_protocol
    for (genvar check = 0; check < 4; check++) begin : gen_check
      assign protocol_set[4*check+n] = protocol_flags[n][check];
    end
  end

  assign protocol_clear = {16{pulse && access_write && select_protocol}}
                        & request_data[15:0]
                        & {{8{request_strobe[1]}}, {8{request_strobe[0]}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_status <= '0;
    end else begin
      protocol_status <= (protocol_status & ~protocol_clear) | protocol_set;
    end
  end

  // Read data
  for (genvar n = 0; n < 4; n++) begin : gen_counter_read
    assign counter_read[6*n] = {32{select_counter[n][0]}} & counter_granules[n];
    for (genvar k = 1; k < 6; k++) begin : gen_held
      assign counter_read[6*n+k] = {32{select_counter[n][k] && counter_held_valid[n]}} & counter_held[n][k];
    end
  end

  for (genvar word = 0; word < 3; word++) begin : gen_log_read
    assign log_word[word] = {32{select_log_data[word] && log_holding_valid}} & log_holding[32*word+31:32*word];
  end

  always_comb begin
    read_value = '0;
    read_value |= {32{select_id}} & ID_VALUE;
    read_value |= {32{select_mode}} & {24'd0, mode};
    read_value |= {32{select_protocol}} & {16'd0, protocol_status};
    read_value |= {32{select_bist_status}} & {25'd0, bist_log_refused, bist_refused, bist_done, bist_busy};
    read_value |= {32{select_bist_fail}} & bist_fail;
    read_value |= {32{select_bist_fail_log}} & {30'd0, bist_log_fail};
    read_value |= {32{select_log_status}} & {23'd0, log_count};
    read_value |= {32{select_log_dropped}} & log_dropped;
    for (int i = 0; i < 3; i++) begin
      read_value |= log_word[i];
    end
    for (int i = 0; i < 24; i++) begin
      read_value |= counter_read[i];
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      read_data <= read_value;
      error <= access_error;
    end
  end

endmodule
