// One Brockville-ECC channel: input checks, two RS(36,32) decoders, the
// completion buffer in two banks, in-order release through a three-pair output
// FIFO, log records, event counts and memory BIST of the buffer macros.
// Granules are checked in cycle 2, decoded in cycles 2 to 7, written in cycle 8,
// released in cycle 9, read in cycle 10 and shown at the outputs in cycle 11.
// out_ready lands on a flop, so the FIFO head is popped in the cycle after the
// top raised it, and the top's slice counts on that.
module ecc_channel #(
  parameter int ENTRIES = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   cfg_mode,
  input  logic         in_pc0_valid,
  input  logic [287:0] in_pc0_codeword,
  input  logic [1:0]   in_pc0_severity,
  input  logic [7:0]   in_pc0_tag,
  input  logic         in_pc1_valid,
  input  logic [287:0] in_pc1_codeword,
  input  logic [1:0]   in_pc1_severity,
  input  logic [7:0]   in_pc1_tag,
  output logic         in_ready,
  output logic [1:0]   in_release,
  output logic         out_lane0_valid,
  output logic [255:0] out_lane0_data,
  output logic [7:0]   out_lane0_tag,
  output logic [1:0]   out_lane0_status,
  output logic         out_lane1_valid,
  output logic [255:0] out_lane1_data,
  output logic [7:0]   out_lane1_tag,
  output logic [1:0]   out_lane1_status,
  input  logic         out_ready,
  output logic         log_valid,
  output logic [44:0]  log_record,
  input  logic         log_ready,
  output logic [1:0]   cnt_granules,
  output logic [1:0]   cnt_ondie_corrected,
  output logic [1:0]   cnt_corrected,
  output logic [1:0]   cnt_poisoned,
  output logic [2:0]   cnt_symbols,
  output logic [1:0]   cnt_protocol,
  output logic [1:0]   cnt_log_dropped,
  output logic [3:0]   protocol_flags,
  input  logic         mbist_start,
  output logic         mbist_busy,
  output logic         mbist_refused,
  output logic [7:0]   mbist_fail,
  // Scan chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = '0;

  // Reset pipeline
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Input registers and tag checks
  logic [ENTRIES-1:0] reserved;
  logic [1:0]         decoder_valid;
  logic [1:0][287:0]  decoder_codeword;
  logic [1:0][1:0]    decoder_severity;
  logic [1:0][7:0]    decoder_tag;
  logic [1:0][1:0]    decoder_mode;
  logic [1:0]         reserve_request;
  logic [1:0]         protocol_dropped;

  ecc_input_stage #(
    .ENTRIES (ENTRIES)
  ) u_input_stage (
    .clk              (clk),
    .rst_n            (reset_n),
    .cfg_mode         (cfg_mode),
    .in_pc0_valid     (in_pc0_valid),
    .in_pc0_codeword  (in_pc0_codeword),
    .in_pc0_severity  (in_pc0_severity),
    .in_pc0_tag       (in_pc0_tag),
    .in_pc1_valid     (in_pc1_valid),
    .in_pc1_codeword  (in_pc1_codeword),
    .in_pc1_severity  (in_pc1_severity),
    .in_pc1_tag       (in_pc1_tag),
    .in_ready         (in_ready),
    .reserved         (reserved),
    .decoder_valid    (decoder_valid),
    .decoder_codeword (decoder_codeword),
    .decoder_severity (decoder_severity),
    .decoder_tag      (decoder_tag),
    .decoder_mode     (decoder_mode),
    .reserve_request  (reserve_request),
    .dropped          (protocol_dropped),
    .protocol_flags   (protocol_flags)
  );

  // Decoders
  logic [1:0]         decoded_valid;
  logic [1:0][255:0]  decoded_data;
  logic [1:0][7:0]    decoded_tag;
  logic [1:0][1:0]    decoded_status;
  logic [1:0][1:0]    decoded_severity;
  logic [1:0][1:0]    decoded_mode;
  logic [1:0][1:0]    decoded_verdict;
  logic [1:0][5:0]    decoded_position0;
  logic [1:0][5:0]    decoded_position1;
  logic [1:0][7:0]    decoded_value0;
  logic [1:0][7:0]    decoded_value1;
  logic [1:0][1:0]    decoded_symbols;

  rs_decoder u_decoder_pc0 (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .in_valid              (decoder_valid[0]),
    .in_codeword           (decoder_codeword[0]),
    .in_severity           (decoder_severity[0]),
    .in_tag                (decoder_tag[0]),
    .in_mode               (decoder_mode[0]),
    .out_valid             (decoded_valid[0]),
    .out_data              (decoded_data[0]),
    .out_tag               (decoded_tag[0]),
    .out_status            (decoded_status[0]),
    .out_severity          (decoded_severity[0]),
    .out_mode              (decoded_mode[0]),
    .out_verdict           (decoded_verdict[0]),
    .out_position0         (decoded_position0[0]),
    .out_position1         (decoded_position1[0]),
    .out_value0            (decoded_value0[0]),
    .out_value1            (decoded_value1[0]),
    .out_symbols_corrected (decoded_symbols[0])
  );

  rs_decoder u_decoder_pc1 (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .in_valid              (decoder_valid[1]),
    .in_codeword           (decoder_codeword[1]),
    .in_severity           (decoder_severity[1]),
    .in_tag                (decoder_tag[1]),
    .in_mode               (decoder_mode[1]),
    .out_valid             (decoded_valid[1]),
    .out_data              (decoded_data[1]),
    .out_tag               (decoded_tag[1]),
    .out_status            (decoded_status[1]),
    .out_severity          (decoded_severity[1]),
    .out_mode              (decoded_mode[1]),
    .out_verdict           (decoded_verdict[1]),
    .out_position0         (decoded_position0[1]),
    .out_position1         (decoded_position1[1]),
    .out_value0            (decoded_value0[1]),
    .out_value1            (decoded_value1[1]),
    .out_symbols_corrected (decoded_symbols[1])
  );

  // Scoreboard and release
  logic             any_reserved;
  logic             has_room;
  logic             releasing;
  logic             clear_entries;
  logic [1:0]       bank_read_enable;
  logic [1:0][6:0]  bank_read_row;
  logic             read_valid;
  logic             read_pair;
  logic             read_swap;
  logic [1:0][7:0]  read_tag;
  logic [1:0][1:0]  read_status;

  ecc_release #(
    .ENTRIES (ENTRIES)
  ) u_release (
    .clk              (clk),
    .rst_n            (reset_n),
    .reserve_request  (reserve_request),
    .request_tag      (decoder_tag),
    .write_valid      (decoded_valid),
    .write_tag        (decoded_tag),
    .write_status     (decoded_status),
    .has_room         (has_room),
    .clear_entries    (clear_entries),
    .reserved         (reserved),
    .any_reserved     (any_reserved),
    .bank_read_enable (bank_read_enable),
    .bank_read_row    (bank_read_row),
    .releasing        (releasing),
    .read_valid       (read_valid),
    .read_pair        (read_pair),
    .read_swap        (read_swap),
    .read_tag         (read_tag),
    .read_status      (read_status),
    .in_release       (in_release)
  );

  // Completion banks
  // The decoders' output registers drive the write ports directly, so each
  // bank samples its write on the edge that sets the entry's valid bit.
  logic [1:0][255:0] bank_data;
  logic              bist_select;
  logic              bist_write_enable;
  logic              bist_read_enable;
  logic [6:0]        bist_row;
  logic              bist_background;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    completion_bank u_bank (
      .clk               (clk),
      .write_enable      (decoded_valid[bank]),
      .write_row         (decoded_tag[bank][7:1]),
      .write_data        (decoded_data[bank]),
      .read_enable       (bank_read_enable[bank]),
      .read_row          (bank_read_row[bank]),
      .read_data         (bank_data[bank]),
      .bist_select       (bist_select),
      .bist_write_enable (bist_write_enable),
      .bist_read_enable  (bist_read_enable),
      .bist_row          (bist_row),
      .bist_background   (bist_background)
    );
  end

  // Output FIFO
  logic fifo_busy;
  logic pop_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_ready <= 1'b0;
    end else begin
      pop_ready <= out_ready;
    end
  end

  ecc_output_fifo u_output_fifo (
    .clk              (clk),
    .rst_n            (reset_n),
    .write_next       (releasing),
    .write_valid      (read_valid),
    .write_pair       (read_pair),
    .write_swap       (read_swap),
    .write_tag        (read_tag),
    .write_status     (read_status),
    .bank0_data       (bank_data[0]),
    .bank1_data       (bank_data[1]),
    .out_ready        (pop_ready),
    .has_room         (has_room),
    .busy             (fifo_busy),
    .out_lane0_valid  (out_lane0_valid),
    .out_lane0_data   (out_lane0_data),
    .out_lane0_tag    (out_lane0_tag),
    .out_lane0_status (out_lane0_status),
    .out_lane1_valid  (out_lane1_valid),
    .out_lane1_data   (out_lane1_data),
    .out_lane1_tag    (out_lane1_tag),
    .out_lane1_status (out_lane1_status)
  );

  // Log records
  logic [1:0] log_dropped;

  ecc_log_select u_log_select (
    .clk               (clk),
    .rst_n             (reset_n),
    .decoded_valid     (decoded_valid),
    .decoded_tag       (decoded_tag),
    .decoded_status    (decoded_status),
    .decoded_severity  (decoded_severity),
    .decoded_mode      (decoded_mode),
    .decoded_verdict   (decoded_verdict),
    .decoded_position0 (decoded_position0),
    .decoded_position1 (decoded_position1),
    .decoded_value0    (decoded_value0),
    .decoded_value1    (decoded_value1),
    .log_ready         (log_ready),
    .log_valid         (log_valid),
    .log_record        (log_record),
    .dropped           (log_dropped)
  );

  // Event counts
  ecc_counts u_counts (
    .clk                 (clk),
    .rst_n               (reset_n),
    .decoded_valid       (decoded_valid),
    .decoded_status      (decoded_status),
    .decoded_severity    (decoded_severity),
    .decoded_symbols     (decoded_symbols),
    .protocol_dropped    (protocol_dropped),
    .log_dropped         (log_dropped),
    .cnt_granules        (cnt_granules),
    .cnt_ondie_corrected (cnt_ondie_corrected),
    .cnt_corrected       (cnt_corrected),
    .cnt_poisoned        (cnt_poisoned),
    .cnt_symbols         (cnt_symbols),
    .cnt_protocol        (cnt_protocol),
    .cnt_log_dropped     (cnt_log_dropped)
  );

  // Memory BIST
  ecc_mbist u_mbist (
    .clk               (clk),
    .rst_n             (reset_n),
    .mbist_start       (mbist_start),
    .granule_passed    (|decoder_valid),
    .any_reserved      (any_reserved),
    .pipeline_busy     (read_valid || fifo_busy),
    .bank_data         (bank_data),
    .in_ready          (in_ready),
    .mbist_busy        (mbist_busy),
    .mbist_refused     (mbist_refused),
    .mbist_fail        (mbist_fail),
    .bist_select       (bist_select),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_row          (bist_row),
    .bist_background   (bist_background),
    .clear_entries     (clear_entries)
  );

endmodule
