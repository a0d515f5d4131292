// Error-log records of one channel and their hand-off to the top.
// A granule that leaves a decoder with a status other than clean makes a
// record, which waits in its pseudo-channel's single place or is dropped when
// the place is taken. Waiting records go to the top one at a time against a
// single send credit, the two pseudo-channels taking turns.
module ecc_log_select (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      decoded_valid,
  input  logic [1:0][7:0] decoded_tag,
  input  logic [1:0][1:0] decoded_status,
  input  logic [1:0][1:0] decoded_severity,
  input  logic [1:0][1:0] decoded_mode,
  input  logic [1:0][1:0] decoded_verdict,
  input  logic [1:0][5:0] decoded_position0,
  input  logic [1:0][5:0] decoded_position1,
  input  logic [1:0][7:0] decoded_value0,
  input  logic [1:0][7:0] decoded_value1,
  input  logic            log_ready,
  output logic            log_valid,
  output logic [44:0]     log_record,
  output logic [1:0]      dropped
);

  logic [1:0]       waiting;
  logic [1:0][43:0] place;
  logic             credit;
  logic             turn;

  // Send
  // Both places waiting: the turn decides. Otherwise the waiting one goes.
  logic send;
  logic source;

  assign send = credit && |waiting;
  assign source = &waiting ? turn : waiting[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b1;
      log_valid <= 1'b0;
    end else begin
      credit <= credit && !send || log_ready;
      log_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (send) begin
      turn <= !source;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      log_record <= {source, place[source]};
    end
  end

  // Waiting places
  // A place emptied by a send takes a new record in the same cycle.
  logic [1:0] sent;
  logic [1:0] offered;
  logic [1:0] accepted;

  assign sent = send ? 2'(1) << source : 2'b00;

  for (genvar pc = 0; pc < 2; pc++) begin : g_pc
    assign offered[pc] = decoded_valid[pc] && decoded_status[pc] != 2'b00;
    assign accepted[pc] = offered[pc] && (!waiting[pc] || sent[pc]);
    assign dropped[pc] = offered[pc] && !accepted[pc];

    always_ff @(posedge clk) begin
      if (accepted[pc]) begin
        place[pc] <= {decoded_tag[pc], decoded_status[pc], decoded_severity[pc], decoded_mode[pc],
                      decoded_verdict[pc], decoded_position0[pc], decoded_position1[pc],
                      decoded_value0[pc], decoded_value1[pc]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= accepted | (waiting & ~sent);
    end
  end

endmodule
