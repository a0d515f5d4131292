// Brockville-ECC top level: the four ecc_channel partitions, every
// register between them and the pins, the AXI4-Lite register file with its
// counters, error log and memory BIST in the west region, the pipeline
// stages between that region and the partitions, and the clock and reset
// entry with a reset pipeline register for each region.
module brockville_ecc (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,

  // channel 0 ingress
  input  logic         ing_ch0_pc0_valid,
  input  logic [287:0] ing_ch0_pc0_codeword,
  input  logic [1:0]   ing_ch0_pc0_severity,
  input  logic [7:0]   ing_ch0_pc0_tag,
  input  logic         ing_ch0_pc1_valid,
  input  logic [287:0] ing_ch0_pc1_codeword,
  input  logic [1:0]   ing_ch0_pc1_severity,
  input  logic [7:0]   ing_ch0_pc1_tag,
  output logic         ing_ch0_ready,
  output logic [1:0]   ing_ch0_release,

  // channel 1 ingress
  input  logic         ing_ch1_pc0_valid,
  input  logic [287:0] ing_ch1_pc0_codeword,
  input  logic [1:0]   ing_ch1_pc0_severity,
  input  logic [7:0]   ing_ch1_pc0_tag,
  input  logic         ing_ch1_pc1_valid,
  input  logic [287:0] ing_ch1_pc1_codeword,
  input  logic [1:0]   ing_ch1_pc1_severity,
  input  logic [7:0]   ing_ch1_pc1_tag,
  output logic         ing_ch1_ready,
  output logic [1:0]   ing_ch1_release,

  // channel 2 ingress
  input  logic         ing_ch2_pc0_valid,
  input  logic [287:0] ing_ch2_pc0_codeword,
  input  logic [1:0]   ing_ch2_pc0_severity,
  input  logic [7:0]   ing_ch2_pc0_tag,
  input  logic         ing_ch2_pc1_valid,
  input  logic [287:0] ing_ch2_pc1_codeword,
  input  logic [1:0]   ing_ch2_pc1_severity,
  input  logic [7:0]   ing_ch2_pc1_tag,
  output logic         ing_ch2_ready,
  output logic [1:0]   ing_ch2_release,

  // channel 3 ingress
  input  logic         ing_ch3_pc0_valid,
  input  logic [287:0] ing_ch3_pc0_codeword,
  input  logic [1:0]   ing_ch3_pc0_severity,
  input  logic [7:0]   ing_ch3_pc0_tag,
  input  logic         ing_ch3_pc1_valid,
  input  logic [287:0] ing_ch3_pc1_codeword,
  input  logic [1:0]   ing_ch3_pc1_severity,
  input  logic [7:0]   ing_ch3_pc1_tag,
  output logic         ing_ch3_ready,
  output logic [1:0]   ing_ch3_release,

  // channel 0 egress
  output logic         egr_ch0_lane0_valid,
  output logic [255:0] egr_ch0_lane0_data,
  output logic [7:0]   egr_ch0_lane0_tag,
  output logic [1:0]   egr_ch0_lane0_status,
  output logic         egr_ch0_lane1_valid,
  output logic [255:0] egr_ch0_lane1_data,
  output logic [7:0]   egr_ch0_lane1_tag,
  output logic [1:0]   egr_ch0_lane1_status,
  input  logic         egr_ch0_ready,

  // channel 1 egress
  output logic         egr_ch1_lane0_valid,
  output logic [255:0] egr_ch1_lane0_data,
  output logic [7:0]   egr_ch1_lane0_tag,
  output logic [1:0]   egr_ch1_lane0_status,
  output logic         egr_ch1_lane1_valid,
  output logic [255:0] egr_ch1_lane1_data,
  output logic [7:0]   egr_ch1_lane1_tag,
  output logic [1:0]   egr_ch1_lane1_status,
  input  logic         egr_ch1_ready,

  // channel 2 egress
  output logic         egr_ch2_lane0_valid,
  output logic [255:0] egr_ch2_lane0_data,
  output logic [7:0]   egr_ch2_lane0_tag,
  output logic [1:0]   egr_ch2_lane0_status,
  output logic         egr_ch2_lane1_valid,
  output logic [255:0] egr_ch2_lane1_data,
  output logic [7:0]   egr_ch2_lane1_tag,
  output logic [1:0]   egr_ch2_lane1_status,
  input  logic         egr_ch2_ready,

  // channel 3 egress
  output logic         egr_ch3_lane0_valid,
  output logic [255:0] egr_ch3_lane0_data,
  output logic [7:0]   egr_ch3_lane0_tag,
  output logic [1:0]   egr_ch3_lane0_status,
  output logic         egr_ch3_lane1_valid,
  output logic [255:0] egr_ch3_lane1_data,
  output logic [7:0]   egr_ch3_lane1_tag,
  output logic [1:0]   egr_ch3_lane1_status,
  input  logic         egr_ch3_ready,

  // AXI4-Lite
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [15:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  // The top's own chains, scan_in[39:32] to scan_out[39:32], are stitched
  // after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]  scan_out
);

  // Clocks and resets
  logic axi_domain_clk;
  logic core_sync_rst_n;
  logic core_rst_n;
  logic axi_rst_n;

  clock_mux u_axi_clock_mux (
    .clk0    (axi_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (axi_domain_clk)
  );

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_sync_rst_n)
  );

  reset_sync u_axi_reset_sync (
    .clk       (axi_domain_clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_axi_n),
    .rst_out_n (axi_rst_n)
  );

  // The synchronized core reset feeds only reset pipeline registers: one for
  // the west region's units and the AXI side, one per channel for its strips
  // and partition, and one per pipeline stage on the runs between them.
  reset_pipeline u_west_reset (
    .clk       (clk),
    .rst_in_n  (core_sync_rst_n),
    .rst_out_n (core_rst_n)
  );

  // Pins
  logic [3:0][1:0]         ing_valid;
  logic [3:0][1:0][287:0]  ing_codeword;
  logic [3:0][1:0][1:0]    ing_severity;
  logic [3:0][1:0][7:0]    ing_tag;
  logic [3:0]              ing_ready;
  logic [3:0][1:0]         ing_release;
  logic [3:0][1:0]         egr_valid;
  logic [3:0][1:0][255:0]  egr_data;
  logic [3:0][1:0][7:0]    egr_tag;
  logic [3:0][1:0][1:0]    egr_status;
  logic [3:0]              egr_ready;

  assign ing_valid[0][0] = ing_ch0_pc0_valid;
  assign ing_codeword[0][0] = ing_ch0_pc0_codeword;
  assign ing_severity[0][0] = ing_ch0_pc0_severity;
  assign ing_tag[0][0] = ing_ch0_pc0_tag;
  assign ing_valid[0][1] = ing_ch0_pc1_valid;
  assign ing_codeword[0][1] = ing_ch0_pc1_codeword;
  assign ing_severity[0][1] = ing_ch0_pc1_severity;
  assign ing_tag[0][1] = ing_ch0_pc1_tag;
  assign ing_ch0_ready = ing_ready[0];
  assign ing_ch0_release = ing_release[0];

  assign ing_valid[1][0] = ing_ch1_pc0_valid;
  assign ing_codeword[1][0] = ing_ch1_pc0_codeword;
  assign ing_severity[1][0] = ing_ch1_pc0_severity;
  assign ing_tag[1][0] = ing_ch1_pc0_tag;
  assign ing_valid[1][1] = ing_ch1_pc1_valid;
  assign ing_codeword[1][1] = ing_ch1_pc1_codeword;
  assign ing_severity[1][1] = ing_ch1_pc1_severity;
  assign ing_tag[1][1] = ing_ch1_pc1_tag;
  assign ing_ch1_ready = ing_ready[1];
  assign ing_ch1_release = ing_release[1];

  assign ing_valid[2][0] = ing_ch2_pc0_valid;
  assign ing_codeword[2][0] = ing_ch2_pc0_codeword;
  assign ing_severity[2][0] = ing_ch2_pc0_severity;
  assign ing_tag[2][0] = ing_ch2_pc0_tag;
  assign ing_valid[2][1] = ing_ch2_pc1_valid;
  assign ing_codeword[2][1] = ing_ch2_pc1_codeword;
  assign ing_severity[2][1] = ing_ch2_pc1_severity;
  assign ing_tag[2][1] = ing_ch2_pc1_tag;
  assign ing_ch2_ready = ing_ready[2];
  assign ing_ch2_release = ing_release[2];

  assign ing_valid[3][0] = ing_ch3_pc0_valid;
  assign ing_codeword[3][0] = ing_ch3_pc0_codeword;
  assign ing_severity[3][0] = ing_ch3_pc0_severity;
  assign ing_tag[3][0] = ing_ch3_pc0_tag;
  assign ing_valid[3][1] = ing_ch3_pc1_valid;
  assign ing_codeword[3][1] = ing_ch3_pc1_codeword;
  assign ing_severity[3][1] = ing_ch3_pc1_severity;
  assign ing_tag[3][1] = ing_ch3_pc1_tag;
  assign ing_ch3_ready = ing_ready[3];
  assign ing_ch3_release = ing_release[3];

  assign egr_ch0_lane0_valid = egr_valid[0][0];
  assign egr_ch0_lane0_data = egr_data[0][0];
  assign egr_ch0_lane0_tag = egr_tag[0][0];
  assign egr_ch0_lane0_status = egr_status[0][0];
  assign egr_ch0_lane1_valid = egr_valid[0][1];
  assign egr_ch0_lane1_data = egr_data[0][1];
  assign egr_ch0_lane1_tag = egr_tag[0][1];
  assign egr_ch0_lane1_status = egr_status[0][1];
  assign egr_ready[0] = egr_ch0_ready;

  assign egr_ch1_lane0_valid = egr_valid[1][0];
  assign egr_ch1_lane0_data = egr_data[1][0];
  assign egr_ch1_lane0_tag = egr_tag[1][0];
  assign egr_ch1_lane0_status = egr_status[1][0];
  assign egr_ch1_lane1_valid = egr_valid[1][1];
  assign egr_ch1_lane1_data = egr_data[1][1];
  assign egr_ch1_lane1_tag = egr_tag[1][1];
  assign egr_ch1_lane1_status = egr_status[1][1];
  assign egr_ready[1] = egr_ch1_ready;

  assign egr_ch2_lane0_valid = egr_valid[2][0];
  assign egr_ch2_lane0_data = egr_data[2][0];
  assign egr_ch2_lane0_tag = egr_tag[2][0];
  assign egr_ch2_lane0_status = egr_status[2][0];
  assign egr_ch2_lane1_valid = egr_valid[2][1];
  assign egr_ch2_lane1_data = egr_data[2][1];
  assign egr_ch2_lane1_tag = egr_tag[2][1];
  assign egr_ch2_lane1_status = egr_status[2][1];
  assign egr_ready[2] = egr_ch2_ready;

  assign egr_ch3_lane0_valid = egr_valid[3][0];
  assign egr_ch3_lane0_data = egr_data[3][0];
  assign egr_ch3_lane0_tag = egr_tag[3][0];
  assign egr_ch3_lane0_status = egr_status[3][0];
  assign egr_ch3_lane1_valid = egr_valid[3][1];
  assign egr_ch3_lane1_data = egr_data[3][1];
  assign egr_ch3_lane1_tag = egr_tag[3][1];
  assign egr_ch3_lane1_status = egr_status[3][1];
  assign egr_ready[3] = egr_ch3_ready;

  assign scan_out[39:32] = '0;

  // Partition ports
  logic [3:0][1:0]         part_in_valid;
  logic [3:0][1:0][287:0]  part_in_codeword;
  logic [3:0][1:0][1:0]    part_in_severity;
  logic [3:0][1:0][7:0]    part_in_tag;
  logic [3:0]              part_in_ready;
  logic [3:0][1:0]         part_in_release;
  logic [3:0][1:0]         part_out_valid;
  logic [3:0][1:0][255:0]  part_out_data;
  logic [3:0][1:0][7:0]    part_out_tag;
  logic [3:0][1:0][1:0]    part_out_status;
  logic [3:0]              part_out_ready;
  logic [3:0]              part_log_valid;
  logic [3:0][44:0]        part_log_record;
  logic [3:0]              part_log_ready;
  logic [3:0][1:0]         part_cnt_granules;
  logic [3:0][1:0]         part_cnt_ondie_corrected;
  logic [3:0][1:0]         part_cnt_corrected;
  logic [3:0][1:0]         part_cnt_poisoned;
  logic [3:0][2:0]         part_cnt_symbols;
  logic [3:0][1:0]         part_cnt_protocol;
  logic [3:0][1:0]         part_cnt_log_dropped;
  logic [3:0][3:0]         part_protocol_flags;
  logic [3:0]              part_mbist_start;
  logic [3:0]              part_mbist_busy;
  logic [3:0]              part_mbist_refused;
  logic [3:0][7:0]         part_mbist_fail;
  logic [3:0][1:0]         part_cfg_mode;
  logic [3:0]              part_rst_n;

  // Channel ports at the west end of the pipelines
  logic [3:0]              log_valid;
  logic [3:0][44:0]        log_record;
  logic [3:0]              channel_log_ready;
  logic [3:0][1:0]         log_dropped;
  logic [3:0][3:0]         protocol_flags;
  logic [3:0]              mbist_busy;
  logic [3:0]              mbist_refused;
  logic [3:0][7:0]         mbist_fail;

  // Core units
  logic [7:0]              channel_mode;
  logic                    bist_start;
  logic [3:0]              counter_snapshot;
  logic [3:0][31:0]        counter_granules;
  logic [3:0][5:1][31:0]   counter_held;
  logic [3:0]              counter_held_valid;

  // Pipelines between the west region and the partitions. Channel 0, whose
  // ports lie within 90 um of the west region, gets one stage each way, and
  // the others two: one in the west region, whose counters, error log and
  // register file leave little of the cycle for wire, and one within 220 um
  // of the partition's ports, since the partition keeps half the cycle there.
  // No hop is then longer than about 300 um, which a buffered wire covers in
  // well under a cycle at SS. More stages would slow the log: a channel sends
  // its next record only once the last one's credit is back, which takes
  // 2 S + 4 cycles with S stages. MODE writes wait for the deepest pipeline.
  localparam int STAGES_FAR = 2;

  typedef struct packed {
    logic [1:0] mode;
    logic       mbist_start;
    logic       log_ready;
  } east_signals_t;

  typedef struct packed {
    logic [1:0] granules;
    logic [1:0] ondie_corrected;
    logic [1:0] corrected;
    logic [1:0] poisoned;
    logic [2:0] symbols;
    logic [1:0] protocol;
    logic [1:0] log_dropped;
    logic [3:0] protocol_flags;
    logic       mbist_busy;
    logic       mbist_refused;
    logic [7:0] mbist_fail;
  } west_signals_t;

  for (genvar n = 0; n < 4; n++) begin : gen_channel
    localparam int STAGES = n == 0 ? 1 : 2;

    logic channel_reset_n;

    reset_pipeline u_reset (
      .clk       (clk),
      .rst_in_n  (core_sync_rst_n),
      .rst_out_n (channel_reset_n)
    );

    assign part_rst_n[n] = channel_reset_n;

    for (genvar m = 0; m < 2; m++) begin : gen_pc
      ingress_register u_ingress (
        .clk          (clk),
        .rst_n        (channel_reset_n),
        .pin_valid    (ing_valid[n][m]),
        .pin_codeword (ing_codeword[n][m]),
        .pin_severity (ing_severity[n][m]),
        .pin_tag      (ing_tag[n][m]),
        .out_valid    (part_in_valid[n][m]),
        .out_codeword (part_in_codeword[n][m]),
        .out_severity (part_in_severity[n][m]),
        .out_tag      (part_in_tag[n][m])
      );
    end

    egress_slice u_egress (
      .clk              (clk),
      .rst_n            (channel_reset_n),
      .in_lane0_valid   (part_out_valid[n][0]),
      .in_lane0_data    (part_out_data[n][0]),
      .in_lane0_tag     (part_out_tag[n][0]),
      .in_lane0_status  (part_out_status[n][0]),
      .in_lane1_valid   (part_out_valid[n][1]),
      .in_lane1_data    (part_out_data[n][1]),
      .in_lane1_tag     (part_out_tag[n][1]),
      .in_lane1_status  (part_out_status[n][1]),
      .in_ready         (part_out_ready[n]),
      .pin_lane0_valid  (egr_valid[n][0]),
      .pin_lane0_data   (egr_data[n][0]),
      .pin_lane0_tag    (egr_tag[n][0]),
      .pin_lane0_status (egr_status[n][0]),
      .pin_lane1_valid  (egr_valid[n][1]),
      .pin_lane1_data   (egr_data[n][1]),
      .pin_lane1_tag    (egr_tag[n][1]),
      .pin_lane1_status (egr_status[n][1]),
      .pin_ready        (egr_ready[n])
    );

    always_ff @(posedge clk) begin
      if (!channel_reset_n) begin
        ing_ready[n] <= 1'b0;
        ing_release[n] <= '0;
      end else begin
        ing_ready[n] <= part_in_ready[n];
        ing_release[n] <= part_in_release[n];
      end
    end

    // Pipeline stages, counted in the direction of travel: east stage k
    // takes to_partition[k], and west stage k takes to_west[k] with the log
    // record's valid and payload. A west stage shares the reset register of
    // the east stage at its place. Synthesis names a flop after the least of
    // the nets it drives, so the stage outputs are declared in their own
    // generate blocks and the record's valid has a stage of its own; each
    // flop then carries its channel, direction and stage, as the placement
    // guides expect.
    east_signals_t [STAGES:0] to_partition;
    logic [STAGES:0]          valid_to_west;
    west_signals_t [STAGES:0] to_west;
    logic [STAGES:0][44:0]    record_to_west;

    assign to_partition[0].mode = channel_mode[2*n+1:2*n];
    assign to_partition[0].mbist_start = bist_start;
    assign to_partition[0].log_ready = channel_log_ready[n];
    assign part_cfg_mode[n] = to_partition[STAGES].mode;
    assign part_mbist_start[n] = to_partition[STAGES].mbist_start;
    assign part_log_ready[n] = to_partition[STAGES].log_ready;

    assign valid_to_west[0] = part_log_valid[n];
    assign to_west[0].granules = part_cnt_granules[n];
    assign to_west[0].ondie_corrected = part_cnt_ondie_corrected[n];
    assign to_west[0].corrected = part_cnt_corrected[n];
    assign to_west[0].poisoned = part_cnt_poisoned[n];
    assign to_west[0].symbols = part_cnt_symbols[n];
    assign to_west[0].protocol = part_cnt_protocol[n];
    assign to_west[0].log_dropped = part_cnt_log_dropped[n];
    assign to_west[0].protocol_flags = part_protocol_flags[n];
    assign to_west[0].mbist_busy = part_mbist_busy[n];
    assign to_west[0].mbist_refused = part_mbist_refused[n];
    assign to_west[0].mbist_fail = part_mbist_fail[n];
    assign record_to_west[0] = part_log_record[n];

    for (genvar k = 0; k < STAGES; k++) begin : gen_east
      logic          stage_reset_n;
      east_signals_t east;

      reset_pipeline u_reset (
        .clk       (clk),
        .rst_in_n  (core_sync_rst_n),
        .rst_out_n (stage_reset_n)
      );

      pipeline_stage #(
        .WIDTH ($bits(east_signals_t)),
        .RESET (1'b1)
      ) u_east (
        .clk      (clk),
        .rst_n    (stage_reset_n),
        .enable   (1'b1),
        .in_data  (to_partition[k]),
        .out_data (east)
      );

      assign to_partition[k+1] = east;
    end

    for (genvar k = 0; k < STAGES; k++) begin : gen_west
      logic          valid;
      west_signals_t west;
      logic [44:0]   record;

      pipeline_stage #(
        .WIDTH (1),
        .RESET (1'b1)
      ) u_valid (
        .clk      (clk),
        .rst_n    (gen_east[STAGES-1-k].stage_reset_n),
        .enable   (1'b1),
        .in_data  (valid_to_west[k]),
        .out_data (valid)
      );

      pipeline_stage #(
        .WIDTH ($bits(west_signals_t)),
        .RESET (1'b1)
      ) u_west (
        .clk      (clk),
        .rst_n    (gen_east[STAGES-1-k].stage_reset_n),
        .enable   (1'b1),
        .in_data  (to_west[k]),
        .out_data (west)
      );

      pipeline_stage #(
        .WIDTH (45),
        .RESET (1'b0)
      ) u_record (
        .clk      (clk),
        .rst_n    (gen_east[STAGES-1-k].stage_reset_n),
        .enable   (valid_to_west[k]),
        .in_data  (record_to_west[k]),
        .out_data (record)
      );

      assign valid_to_west[k+1] = valid;
      assign to_west[k+1] = west;
      assign record_to_west[k+1] = record;
    end

    assign log_valid[n] = valid_to_west[STAGES];
    assign log_record[n] = record_to_west[STAGES];
    assign log_dropped[n] = to_west[STAGES].log_dropped;
    assign protocol_flags[n] = to_west[STAGES].protocol_flags;
    assign mbist_busy[n] = to_west[STAGES].mbist_busy;
    assign mbist_refused[n] = to_west[STAGES].mbist_refused;
    assign mbist_fail[n] = to_west[STAGES].mbist_fail;

    // Counters, fed from the pipeline
    logic [5:0][2:0] increment;

    assign increment[0] = {1'b0, to_west[STAGES].granules};
    assign increment[1] = {1'b0, to_west[STAGES].ondie_corrected};
    assign increment[2] = {1'b0, to_west[STAGES].corrected};
    assign increment[3] = {1'b0, to_west[STAGES].poisoned};
    assign increment[4] = to_west[STAGES].symbols;
    assign increment[5] = {1'b0, to_west[STAGES].protocol};

    channel_counters u_counters (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .increment  (increment),
      .snapshot   (counter_snapshot[n]),
      .granules   (counter_granules[n]),
      .held       (counter_held[n]),
      .held_valid (counter_held_valid[n])
    );
  end

  // Partitions
  ecc_channel u_channel0 (
    .clk                 (clk),
    .rst_n               (part_rst_n[0]),
    .cfg_mode            (part_cfg_mode[0]),
    .in_pc0_valid        (part_in_valid[0][0]),
    .in_pc0_codeword     (part_in_codeword[0][0]),
    .in_pc0_severity     (part_in_severity[0][0]),
    .in_pc0_tag          (part_in_tag[0][0]),
    .in_pc1_valid        (part_in_valid[0][1]),
    .in_pc1_codeword     (part_in_codeword[0][1]),
    .in_pc1_severity     (part_in_severity[0][1]),
    .in_pc1_tag          (part_in_tag[0][1]),
    .in_ready            (part_in_ready[0]),
    .in_release          (part_in_release[0]),
    .out_lane0_valid     (part_out_valid[0][0]),
    .out_lane0_data      (part_out_data[0][0]),
    .out_lane0_tag       (part_out_tag[0][0]),
    .out_lane0_status    (part_out_status[0][0]),
    .out_lane1_valid     (part_out_valid[0][1]),
    .out_lane1_data      (part_out_data[0][1]),
    .out_lane1_tag       (part_out_tag[0][1]),
    .out_lane1_status    (part_out_status[0][1]),
    .out_ready           (part_out_ready[0]),
    .log_valid           (part_log_valid[0]),
    .log_record          (part_log_record[0]),
    .log_ready           (part_log_ready[0]),
    .cnt_granules        (part_cnt_granules[0]),
    .cnt_ondie_corrected (part_cnt_ondie_corrected[0]),
    .cnt_corrected       (part_cnt_corrected[0]),
    .cnt_poisoned        (part_cnt_poisoned[0]),
    .cnt_symbols         (part_cnt_symbols[0]),
    .cnt_protocol        (part_cnt_protocol[0]),
    .cnt_log_dropped     (part_cnt_log_dropped[0]),
    .protocol_flags      (part_protocol_flags[0]),
    .mbist_start         (part_mbist_start[0]),
    .mbist_busy          (part_mbist_busy[0]),
    .mbist_refused       (part_mbist_refused[0]),
    .mbist_fail          (part_mbist_fail[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:0]),
    .scan_out            (scan_out[7:0])
  );

  ecc_channel u_channel1 (
    .clk                 (clk),
    .rst_n               (part_rst_n[1]),
    .cfg_mode            (part_cfg_mode[1]),
    .in_pc0_valid        (part_in_valid[1][0]),
    .in_pc0_codeword     (part_in_codeword[1][0]),
    .in_pc0_severity     (part_in_severity[1][0]),
    .in_pc0_tag          (part_in_tag[1][0]),
    .in_pc1_valid        (part_in_valid[1][1]),
    .in_pc1_codeword     (part_in_codeword[1][1]),
    .in_pc1_severity     (part_in_severity[1][1]),
    .in_pc1_tag          (part_in_tag[1][1]),
    .in_ready            (part_in_ready[1]),
    .in_release          (part_in_release[1]),
    .out_lane0_valid     (part_out_valid[1][0]),
    .out_lane0_data      (part_out_data[1][0]),
    .out_lane0_tag       (part_out_tag[1][0]),
    .out_lane0_status    (part_out_status[1][0]),
    .out_lane1_valid     (part_out_valid[1][1]),
    .out_lane1_data      (part_out_data[1][1]),
    .out_lane1_tag       (part_out_tag[1][1]),
    .out_lane1_status    (part_out_status[1][1]),
    .out_ready           (part_out_ready[1]),
    .log_valid           (part_log_valid[1]),
    .log_record          (part_log_record[1]),
    .log_ready           (part_log_ready[1]),
    .cnt_granules        (part_cnt_granules[1]),
    .cnt_ondie_corrected (part_cnt_ondie_corrected[1]),
    .cnt_corrected       (part_cnt_corrected[1]),
    .cnt_poisoned        (part_cnt_poisoned[1]),
    .cnt_symbols         (part_cnt_symbols[1]),
    .cnt_protocol        (part_cnt_protocol[1]),
    .cnt_log_dropped     (part_cnt_log_dropped[1]),
    .protocol_flags      (part_protocol_flags[1]),
    .mbist_start         (part_mbist_start[1]),
    .mbist_busy          (part_mbist_busy[1]),
    .mbist_refused       (part_mbist_refused[1]),
    .mbist_fail          (part_mbist_fail[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:8]),
    .scan_out            (scan_out[15:8])
  );

  ecc_channel u_channel2 (
    .clk                 (clk),
    .rst_n               (part_rst_n[2]),
    .cfg_mode            (part_cfg_mode[2]),
    .in_pc0_valid        (part_in_valid[2][0]),
    .in_pc0_codeword     (part_in_codeword[2][0]),
    .in_pc0_severity     (part_in_severity[2][0]),
    .in_pc0_tag          (part_in_tag[2][0]),
    .in_pc1_valid        (part_in_valid[2][1]),
    .in_pc1_codeword     (part_in_codeword[2][1]),
    .in_pc1_severity     (part_in_severity[2][1]),
    .in_pc1_tag          (part_in_tag[2][1]),
    .in_ready            (part_in_ready[2]),
    .in_release          (part_in_release[2]),
    .out_lane0_valid     (part_out_valid[2][0]),
    .out_lane0_data      (part_out_data[2][0]),
    .out_lane0_tag       (part_out_tag[2][0]),
    .out_lane0_status    (part_out_status[2][0]),
    .out_lane1_valid     (part_out_valid[2][1]),
    .out_lane1_data      (part_out_data[2][1]),
    .out_lane1_tag       (part_out_tag[2][1]),
    .out_lane1_status    (part_out_status[2][1]),
    .out_ready           (part_out_ready[2]),
    .log_valid           (part_log_valid[2]),
    .log_record          (part_log_record[2]),
    .log_ready           (part_log_ready[2]),
    .cnt_granules        (part_cnt_granules[2]),
    .cnt_ondie_corrected (part_cnt_ondie_corrected[2]),
    .cnt_corrected       (part_cnt_corrected[2]),
    .cnt_poisoned        (part_cnt_poisoned[2]),
    .cnt_symbols         (part_cnt_symbols[2]),
    .cnt_protocol        (part_cnt_protocol[2]),
    .cnt_log_dropped     (part_cnt_log_dropped[2]),
    .protocol_flags      (part_protocol_flags[2]),
    .mbist_start         (part_mbist_start[2]),
    .mbist_busy          (part_mbist_busy[2]),
    .mbist_refused       (part_mbist_refused[2]),
    .mbist_fail          (part_mbist_fail[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:16]),
    .scan_out            (scan_out[23:16])
  );

  ecc_channel u_channel3 (
    .clk                 (clk),
    .rst_n               (part_rst_n[3]),
    .cfg_mode            (part_cfg_mode[3]),
    .in_pc0_valid        (part_in_valid[3][0]),
    .in_pc0_codeword     (part_in_codeword[3][0]),
    .in_pc0_severity     (part_in_severity[3][0]),
    .in_pc0_tag          (part_in_tag[3][0]),
    .in_pc1_valid        (part_in_valid[3][1]),
    .in_pc1_codeword     (part_in_codeword[3][1]),
    .in_pc1_severity     (part_in_severity[3][1]),
    .in_pc1_tag          (part_in_tag[3][1]),
    .in_ready            (part_in_ready[3]),
    .in_release          (part_in_release[3]),
    .out_lane0_valid     (part_out_valid[3][0]),
    .out_lane0_data      (part_out_data[3][0]),
    .out_lane0_tag       (part_out_tag[3][0]),
    .out_lane0_status    (part_out_status[3][0]),
    .out_lane1_valid     (part_out_valid[3][1]),
    .out_lane1_data      (part_out_data[3][1]),
    .out_lane1_tag       (part_out_tag[3][1]),
    .out_lane1_status    (part_out_status[3][1]),
    .out_ready           (part_out_ready[3]),
    .log_valid           (part_log_valid[3]),
    .log_record          (part_log_record[3]),
    .log_ready           (part_log_ready[3]),
    .cnt_granules        (part_cnt_granules[3]),
    .cnt_ondie_corrected (part_cnt_ondie_corrected[3]),
    .cnt_corrected       (part_cnt_corrected[3]),
    .cnt_poisoned        (part_cnt_poisoned[3]),
    .cnt_symbols         (part_cnt_symbols[3]),
    .cnt_protocol        (part_cnt_protocol[3]),
    .cnt_log_dropped     (part_cnt_log_dropped[3]),
    .protocol_flags      (part_protocol_flags[3]),
    .mbist_start         (part_mbist_start[3]),
    .mbist_busy          (part_mbist_busy[3]),
    .mbist_refused       (part_mbist_refused[3]),
    .mbist_fail          (part_mbist_fail[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:24]),
    .scan_out            (scan_out[31:24])
  );

  // AXI domain
  logic        request;
  logic        request_write;
  logic [15:2] request_address;
  logic [15:0] request_data;
  logic [1:0]  request_strobe;
  logic        core_ack;
  logic        core_busy;
  logic [31:0] core_read_data;
  logic        core_error;

  axi_lite_slave u_axi_lite_slave (
    .clk             (axi_domain_clk),
    .rst_n           (axi_rst_n),
    .core_rst_n      (core_rst_n),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .core_ack        (core_ack),
    .core_busy       (core_busy),
    .core_read_data  (core_read_data),
    .core_error      (core_error)
  );

  // Register file
  logic        log_take;
  logic        log_taken;
  logic [95:0] log_holding;
  logic        log_holding_valid;
  logic [8:0]  log_count;
  logic        log_dropped_clear;
  logic [31:0] log_dropped_count;
  logic        bist_start_request;
  logic        bist_busy;
  logic        bist_done;
  logic [3:0]  bist_refused;
  logic        bist_log_refused;
  logic [31:0] bist_fail;
  logic [1:0]  bist_log_fail;

  register_file #(
    .MODE_STAGES (STAGES_FAR)
  ) u_register_file (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_strobe     (request_strobe),
    .ack                (core_ack),
    .busy               (core_busy),
    .read_data          (core_read_data),
    .error              (core_error),
    .mode               (channel_mode),
    .protocol_flags     (protocol_flags),
    .counter_snapshot   (counter_snapshot),
    .counter_granules   (counter_granules),
    .counter_held       (counter_held),
    .counter_held_valid (counter_held_valid),
    .log_take           (log_take),
    .log_taken          (log_taken),
    .log_holding        (log_holding),
    .log_holding_valid  (log_holding_valid),
    .log_count          (log_count),
    .log_dropped_clear  (log_dropped_clear),
    .log_dropped        (log_dropped_count),
    .bist_start         (bist_start_request),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_refused       (bist_refused),
    .bist_log_refused   (bist_log_refused),
    .bist_fail          (bist_fail),
    .bist_log_fail      (bist_log_fail)
  );

  // Error log and its memory
  logic         log_memory_enable;
  logic         log_memory_write;
  logic [7:0]   log_memory_address;
  logic [127:0] log_memory_write_data;
  logic [127:0] log_memory_read_data;
  logic         log_bist_owns;
  logic         log_bist_finish;
  logic         log_bist_enable;
  logic         log_bist_write;
  logic [7:0]   log_bist_address;
  logic         log_bist_data;

  error_log u_error_log (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .record_valid      (log_valid),
    .record_data       (log_record),
    .record_ready      (channel_log_ready),
    .channel_dropped   (log_dropped),
    .take              (log_take),
    .taken             (log_taken),
    .holding           (log_holding),
    .holding_valid     (log_holding_valid),
    .count             (log_count),
    .dropped_clear     (log_dropped_clear),
    .dropped           (log_dropped_count),
    .bist_start        (bist_start),
    .bist_owns         (log_bist_owns),
    .bist_finish       (log_bist_finish),
    .memory_enable     (log_memory_enable),
    .memory_write      (log_memory_write),
    .memory_address    (log_memory_address),
    .memory_write_data (log_memory_write_data),
    .memory_read_data  (log_memory_read_data[95:0])
  );

  log_memory u_log_memory (
    .clk          (clk),
    .enable       (log_memory_enable),
    .write        (log_memory_write),
    .address      (log_memory_address),
    .write_data   (log_memory_write_data),
    .read_data    (log_memory_read_data),
    .bist_select  (log_bist_owns),
    .bist_enable  (log_bist_enable),
    .bist_write   (log_bist_write),
    .bist_address (log_bist_address),
    .bist_data    (log_bist_data)
  );

  // Memory BIST
  mbist_controller u_mbist_controller (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .start_request      (bist_start_request),
    .partition_start    (bist_start),
    .partition_busy     (mbist_busy),
    .partition_refused  (mbist_refused),
    .partition_fail     (mbist_fail),
    .log_empty          (log_count == 9'd0),
    .log_owns           (log_bist_owns),
    .log_finish         (log_bist_finish),
    .log_memory_enable  (log_bist_enable),
    .log_memory_write   (log_bist_write),
    .log_memory_address (log_bist_address),
    .log_memory_data    (log_bist_data),
    .log_read_data0     (log_memory_read_data[63:0]),
    .log_read_data1     (log_memory_read_data[127:64]),
    .busy               (bist_busy),
    .done               (bist_done),
    .refused            (bist_refused),
    .log_refused        (bist_log_refused),
    .fail               (bist_fail),
    .log_fail           (bist_log_fail)
  );

endmodule
