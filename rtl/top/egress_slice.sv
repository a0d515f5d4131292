// Egress register slice of one channel: a two-entry skid buffer over the
// lane pair. The ready seen by the partition is a flop, so a fall of the
// fabric's ready is seen one cycle late and the pair taken in that cycle
// lands in the skid entry. The main entry drives the pins.
module egress_slice (
  input  logic         clk,
  input  logic         rst_n,

  // partition output FIFO head
  input  logic         in_lane0_valid,
  input  logic [255:0] in_lane0_data,
  input  logic [7:0]   in_lane0_tag,
  input  logic [1:0]   in_lane0_status,
  input  logic         in_lane1_valid,
  input  logic [255:0] in_lane1_data,
  input  logic [7:0]   in_lane1_tag,
  input  logic [1:0]   in_lane1_status,
  output logic         in_ready,

  // pins
  output logic         pin_lane0_valid,
  output logic [255:0] pin_lane0_data,
  output logic [7:0]   pin_lane0_tag,
  output logic [1:0]   pin_lane0_status,
  output logic         pin_lane1_valid,
  output logic [255:0] pin_lane1_data,
  output logic [7:0]   pin_lane1_tag,
  output logic [1:0]   pin_lane1_status,
  input  logic         pin_ready
);

  logic [1:0][265:0] in_payload;
  logic [1:0][265:0] main_payload;
  logic [1:0][265:0] skid_payload;
  logic              main_valid;
  logic              main_lane1_valid;
  logic              skid_lane1_valid;
  logic              ready;
  logic              skid_full;
  logic              skid_select;

  logic              accept;
  logic              drain;
  logic              main_from_input;
  logic              main_from_skid;
  logic              main_load;
  logic              main_lane1_load;
  logic              skid_load;

  assign in_payload[0] = {in_lane0_data, in_lane0_tag, in_lane0_status};
  assign in_payload[1] = {in_lane1_data, in_lane1_tag, in_lane1_status};

  // Handshakes
  assign skid_full = !ready;
  assign accept = in_lane0_valid && ready;
  assign drain = main_valid && pin_ready;

  assign main_from_input = accept && (!main_valid || drain);
  assign main_from_skid = skid_full && drain;
  assign main_load = main_from_input || main_from_skid;
  assign skid_load = accept && main_valid && !drain;

  // Lane 1 data loads only with a valid lane-1 granule behind it.
  assign main_lane1_load = main_from_skid ? skid_lane1_valid : main_from_input && in_lane1_valid;

  // Control. The payload select is a second flop holding the complement of
  // ready, so that the 532 select loads stay off the out_ready net.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
      skid_select <= 1'b0;
      main_valid <= 1'b0;
      main_lane1_valid <= 1'b0;
    end else begin
      if (main_from_skid) begin
        main_valid <= 1'b1;
        main_lane1_valid <= skid_lane1_valid;
        ready <= 1'b1;
        skid_select <= 1'b0;
      end else if (main_from_input) begin
        main_valid <= 1'b1;
        main_lane1_valid <= in_lane1_valid;
      end else if (drain) begin
        main_valid <= 1'b0;
        main_lane1_valid <= 1'b0;
      end
      if (skid_load) begin
        ready <= 1'b0;
        skid_select <= 1'b1;
      end
    end
  end

  // Payload
  always_ff @(posedge clk) begin
    if (main_load) begin
      main_payload[0] <= skid_select ? skid_payload[0] : in_payload[0];
    end
  end

  always_ff @(posedge clk) begin
    if (main_lane1_load) begin
      main_payload[1] <= skid_select ? skid_payload[1] : in_payload[1];
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_payload[0] <= in_payload[0];
      skid_lane1_valid <= in_lane1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load && in_lane1_valid) begin
      skid_payload[1] <= in_payload[1];
    end
  end

  assign in_ready = ready;

  assign pin_lane0_valid = main_valid;
  assign pin_lane1_valid = main_lane1_valid;
  assign {pin_lane0_data, pin_lane0_tag, pin_lane0_status} = main_payload[0];
  assign {pin_lane1_data, pin_lane1_tag, pin_lane1_status} = main_payload[1];

endmodule
