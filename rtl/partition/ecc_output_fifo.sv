// Output FIFO of three granule pairs, built as a shift register whose place 0
// drives the partition outputs. A pair read from the banks enters the first
// free place, and is swapped on its way into place 0 when the older granule
// came from bank 1. out_ready pops place 0 without a register, so every
// next-state term is prepared from flops and out_ready only selects between
// the pop and hold versions.
module ecc_output_fifo (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_next,
  input  logic             write_valid,
  input  logic             write_pair,
  input  logic             write_swap,
  input  logic [1:0][7:0]  write_tag,
  input  logic [1:0][1:0]  write_status,
  input  logic [255:0]     bank0_data,
  input  logic [255:0]     bank1_data,
  input  logic             out_ready,
  output logic             has_room,
  output logic             busy,
  output logic             out_lane0_valid,
  output logic [255:0]     out_lane0_data,
  output logic [7:0]       out_lane0_tag,
  output logic [1:0]       out_lane0_status,
  output logic             out_lane1_valid,
  output logic [255:0]     out_lane1_data,
  output logic [7:0]       out_lane1_tag,
  output logic [1:0]       out_lane1_status
);

  localparam int PLACES = 3;

  logic [PLACES-1:0] occupied;
  logic [PLACES-1:0] paired;
  logic [511:0]      place_data [PLACES];
  logic [15:0]       place_tag [PLACES];
  logic [3:0]        place_status [PLACES];

  // Place control
  // Place k takes the incoming pair when it is the first free place, after
  // the pop when there is one. On a pop it otherwise takes place k+1.
  logic [PLACES-1:0] write_all;
  logic [PLACES-1:0] pair_all;
  logic [PLACES-1:0] occupied_below;
  logic [PLACES-1:0] occupied_above;
  logic [PLACES-1:0] paired_above;

  assign write_all = {PLACES{write_valid}};
  assign pair_all = {PLACES{write_pair}};
  assign occupied_below = {occupied[PLACES-2:0], 1'b1};
  assign occupied_above = {1'b0, occupied[PLACES-1:1]};
  assign paired_above = {1'b0, paired[PLACES-1:1]};

  logic [PLACES-1:0] load_hold;
  logic [PLACES-1:0] occupied_hold;
  logic [PLACES-1:0] paired_hold;

  assign load_hold = write_all & ~occupied & occupied_below;
  assign occupied_hold = occupied | load_hold;
  assign paired_hold = load_hold & pair_all | ~load_hold & paired;

  // With place 0 empty a pop changes nothing.
  logic [PLACES-1:0] load_pop;
  logic [PLACES-1:0] occupied_pop;
  logic [PLACES-1:0] paired_pop;

  assign load_pop = occupied[0] ? occupied_above | write_all & occupied & ~occupied_above : load_hold;
  assign occupied_pop = occupied[0] ? occupied_above | write_all & occupied : occupied_hold;
  assign paired_pop = occupied[0] ? occupied_above & paired_above | ~occupied_above & write_all & pair_all & occupied : paired_hold;

  logic [PLACES-1:0] load;
  logic [PLACES-1:0] occupied_next;

  assign load = out_ready ? load_pop : load_hold;
  assign occupied_next = out_ready ? occupied_pop : occupied_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      paired <= '0;
    end else begin
      occupied <= occupied_next;
      paired <= out_ready ? paired_pop : paired_hold;
    end
  end

  // Place payload
  // Places above 0 keep the pair in bank order with its swap bit. Only place
  // 0, which drives the outputs, puts lane 0 first, choosing between the
  // place above and the read data, each straight or swapped, with one-hot
  // selects from flops. The late macro data then passes one AND-OR level.
  logic [511:0] straight;
  logic [511:0] swapped;
  logic         place_swap [1:PLACES-1];

  assign straight = {bank1_data, bank0_data};
  assign swapped = {bank0_data, bank1_data};

  logic [511:0] above_straight;
  logic [511:0] above_swapped;
  logic [3:0]   place0_select;

  assign above_straight = place_data[1];
  assign above_swapped = {place_data[1][255:0], place_data[1][511:256]};
  assign place0_select[0] = occupied[1] && !place_swap[1];
  assign place0_select[1] = occupied[1] && place_swap[1];
  assign place0_select[2] = !occupied[1] && !write_swap;
  assign place0_select[3] = !occupied[1] && write_swap;

  always_ff @(posedge clk) begin
    if (load[0]) begin
      place_data[0] <= {512{place0_select[0]}} & above_straight
                     | {512{place0_select[1]}} & above_swapped
                     | {512{place0_select[2]}} & straight
                     | {512{place0_select[3]}} & swapped;
      place_tag[0] <= occupied[1] ? place_tag[1] : write_tag;
      place_status[0] <= occupied[1] ? place_status[1] : write_status;
    end
  end

  for (genvar k = 1; k < PLACES - 1; k++) begin : g_middle
    always_ff @(posedge clk) begin
      if (load[k]) begin
        place_data[k] <= occupied[k + 1] ? place_data[k + 1] : straight;
        place_swap[k] <= occupied[k + 1] ? place_swap[k + 1] : write_swap;
        place_tag[k] <= occupied[k + 1] ? place_tag[k + 1] : write_tag;
        place_status[k] <= occupied[k + 1] ? place_status[k + 1] : write_status;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load[PLACES - 1]) begin
      place_data[PLACES - 1] <= straight;
      place_swap[PLACES - 1] <= write_swap;
      place_tag[PLACES - 1] <= write_tag;
      place_status[PLACES - 1] <= write_status;
    end
  end

  // Room for a release
  // The release counts the pair in the read stage as taken, with no credit
  // for a pop in the same cycle. The flag is registered from the next state
  // (write_next is the release of this cycle) because it gates every lookup
  // of the release check.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_room <= 1'b1;
    end else begin
      has_room <= !occupied_next[PLACES - 1] && !(occupied_next[PLACES - 2] && write_next);
    end
  end

  assign busy = occupied[0];

  assign out_lane0_valid = occupied[0];
  assign out_lane0_data = place_data[0][255:0];
  assign out_lane0_tag = place_tag[0][7:0];
  assign out_lane0_status = place_status[0][1:0];
  assign out_lane1_valid = paired[0];
  assign out_lane1_data = place_data[0][511:256];
  assign out_lane1_tag = place_tag[0][15:8];
  assign out_lane1_status = place_status[0][3:2];

endmodule
