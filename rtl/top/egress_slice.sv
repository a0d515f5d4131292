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

  // Next state, prepared from flops for both values of the pin's ready, so
  // that the late pin only selects between them
  typedef struct packed {
    logic       from_skid;
    logic       from_input;
    logic       to_skid;
    logic       main_valid;
    logic [1:0] skid_count;
    logic       ready;
  } step_t;

  function automatic step_t next_step(logic main_free, logic accept_now, logic [1:0] skid_count_now,
                                      logic ready_now);
    step_t step;
    logic [1:0] held;
    step.from_skid = main_free && skid_count_now != 2'd0;
    step.from_input = main_free && skid_count_now == 2'd0 && accept_now;
    step.to_skid = accept_now && !step.from_input;
    step.main_valid = !main_free || step.from_skid || step.from_input;
    step.skid_count = skid_count_now + 2'(step.to_skid) - 2'(step.from_skid);
    held = 2'(step.main_valid) + step.skid_count;
    // A pair may still arrive in the next cycle while ready is high now,
    // so ready stays high only if one more place is left after it.
    step.ready = (3'(held) + 3'(ready_now)) <= 3'd2;
    return step;
  endfunction

  logic  accept;
  step_t step_ready;
  step_t step_wait;
  step_t step;

  assign accept = in_lane0_valid && ready_seen;
  assign step_ready = next_step(1'b1, accept, skid_count, ready);
  assign step_wait = next_step(!main_valid, accept, skid_count, ready);
  assign step = pin_ready ? step_ready : step_wait;

  logic main_hold;
  logic main_from_skid;
  logic main_from_input;
  logic to_skid;
  logic main_lane1_valid_next;

  assign main_hold = step.main_valid && !step.from_skid && !step.from_input;
  assign main_from_skid = step.from_skid;
  assign main_from_input = step.from_input;
  assign to_skid = step.to_skid;
  assign main_lane1_valid_next = main_hold && main_lane1_valid
                              || main_from_skid && skid_lane1_valid[skid_read]
                              || main_from_input && in_lane1_valid;

  // Control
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
      ready <= step.ready;
      ready_seen <= ready;
      main_valid <= step.main_valid;
      main_lane1_valid <= main_lane1_valid_next;
      skid_count <= step.skid_count;
      skid_write <= skid_write ^ to_skid;
      skid_read <= skid_read ^ main_from_skid;
    end
  end

  // Skid entries. The entry at skid_write is always free, so it takes the
  // partition's outputs in every cycle in which a pair may arrive, and the
  // pointer moves only when a pair stays there. The gates then open on
  // flops alone, not on the partition's valid.
  for (genvar slot = 0; slot < 2; slot++) begin : g_skid
    always_ff @(posedge clk) begin
      if (ready_seen && skid_write == 1'(slot)) begin
        skid_payload[slot][0] <= in_payload[0];
        skid_lane1_valid[slot] <= in_lane1_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (ready_seen && skid_write == 1'(slot)) begin
        skid_payload[slot][1] <= in_payload[1];
      end
    end
  end

  // Main entry. The selects are one-hot, and the hold term is written as
  // logic so that synthesis keeps pin_ready out of the clock-gate enables;
  // each gate opens on a superset of the loads, from the slice's own flops.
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

  assign lane0_open = main_valid || ready_seen;
  assign lane1_open = main_lane1_valid
                   || ready_seen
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
