// Egress register slice of one channel: a main entry that drives the pins and
// two skid entries. The partition registers in_ready before it pops its FIFO
// head, so a pair arrives in the cycle after ready was high, and ready falls
// while the pairs held and the one that may still come would leave no place.
// The pin's ready steers the main entry's data only: every clock-gate enable
// here comes from flops.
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

  localparam int WIDTH = 266;

  logic [1:0][WIDTH-1:0]      in_payload;
  logic [1:0][WIDTH-1:0]      main_payload;
  logic [1:0][1:0][WIDTH-1:0] skid_payload;
  logic [1:0]                 skid_lane1_valid;
  logic                       main_valid;
  logic                       main_lane1_valid;
  logic                       ready;
  logic                       ready_seen;
  logic [1:0]                 skid_count;
  logic                       skid_write;
  logic                       skid_read;

  assign in_payload[0] = {in_lane0_data, in_lane0_tag, in_lane0_status};
  assign in_payload[1] = {in_lane1_data, in_lane1_tag, in_lane1_status};

  // Handshakes
  logic accept;
  logic main_free;
  logic main_hold;
  logic main_from_skid;
  logic main_from_input;
  logic to_skid;

  assign accept = in_lane0_valid && ready_seen;
  assign main_free = !main_valid || pin_ready;
  assign main_hold = !main_free;
  assign main_from_skid = main_free && skid_count != 2'd0;
  assign main_from_input = main_free && skid_count == 2'd0 && accept;
  assign to_skid = accept && !main_from_input;

  // Places held after this cycle
  logic       main_valid_next;
  logic       main_lane1_valid_next;
  logic [1:0] skid_count_next;
  logic [1:0] held_next;

  assign main_valid_next = main_hold || main_from_skid || main_from_input;
  assign main_lane1_valid_next = main_hold && main_lane1_valid
                              || main_from_skid && skid_lane1_valid[skid_read]
                              || main_from_input && in_lane1_valid;
  assign skid_count_next = skid_count + 2'(to_skid) - 2'(main_from_skid);
  assign held_next = 2'(main_valid_next) + skid_count_next;

  // Control. A pair may still arrive in the next cycle while ready is high
  // now, so ready stays high only if one more place is left after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      ready_seen <= 1'b0;
      main_valid <= 1'b0;
      main_lane1_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      ready <= (3'(held_next) + 3'(ready)) <= 3'd2;
      ready_seen <= ready;
      main_valid <= main_valid_next;
      main_lane1_valid <= main_lane1_valid_next;
      skid_count <= skid_count_next;
      skid_write <= skid_write ^ to_skid;
      skid_read <= skid_read ^ main_from_skid;
    end
  end

  // Skid entries. Every arrival is written to the entry at skid_write, which
  // is always free; the pointer moves only when the pair stays there.
  for (genvar slot = 0; slot < 2; slot++) begin : g_skid
    always_ff @(posedge clk) begin
      if (accept && skid_write == 1'(slot)) begin
        skid_payload[slot][0] <= in_payload[0];
        skid_lane1_valid[slot] <= in_lane1_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (accept && skid_write == 1'(slot) && in_lane1_valid) begin
        skid_payload[slot][1] <= in_payload[1];
      end
    end
  end

  // Main entry. The selects are one-hot, and the hold term is written as
  // logic so that synthesis keeps pin_ready out of the clock-gate enables;
  // each gate opens on a superset of the loads, from flops only.
  logic [1:0][WIDTH-1:0] skid_head;
  logic [WIDTH-1:0]      select_hold;
  logic [WIDTH-1:0]      select_skid;
  logic [WIDTH-1:0]      select_input;
  logic                  lane0_open;
  logic                  lane1_open;

  assign skid_head = skid_payload[skid_read];
  assign select_hold = {WIDTH{main_hold}};
  assign select_skid = {WIDTH{main_from_skid}};
  assign select_input = {WIDTH{main_from_input}};

  assign lane0_open = main_valid || accept;
  assign lane1_open = main_lane1_valid
                   || accept && in_lane1_valid
                   || skid_count != 2'd0 && skid_lane1_valid[skid_read];

  always_ff @(posedge clk) begin
    if (lane0_open) begin
      main_payload[0] <= select_hold & main_payload[0]
                       | select_skid & skid_head[0]
                       | select_input & in_payload[0];
    end
  end

  always_ff @(posedge clk) begin
    if (lane1_open) begin
      main_payload[1] <= select_hold & main_payload[1]
                       | select_skid & skid_head[1]
                       | select_input & in_payload[1];
    end
  end

  assign in_ready = ready;

  assign pin_lane0_valid = main_valid;
  assign pin_lane1_valid = main_lane1_valid;
  assign {pin_lane0_data, pin_lane0_tag, pin_lane0_status} = main_payload[0];
  assign {pin_lane1_data, pin_lane1_tag, pin_lane1_status} = main_payload[1];

endmodule
