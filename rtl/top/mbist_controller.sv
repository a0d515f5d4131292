// Memory BIST control: one start to the four partitions and the log engine,
// and the status behind BIST_STATUS, BIST_FAIL and BIST_FAIL_LOG. A channel has
// finished once its busy has been seen high and then low, whatever its delay
// from start to busy. Until a channel answers, its refused and fail bits still
// belong to the previous run and are masked.
module mbist_controller (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start_request,

  // partitions, through the pipeline stages
  output logic            partition_start,
  input  logic [3:0]      partition_busy,
  input  logic [3:0]      partition_refused,
  input  logic [3:0][7:0] partition_fail,

  // error log
  input  logic            log_empty,
  output logic            log_owns,
  output logic            log_finish,
  output logic            log_memory_enable,
  output logic            log_memory_write,
  output logic [7:0]      log_memory_address,
  output logic            log_memory_data,
  input  logic [63:0]     log_read_data0,
  input  logic [63:0]     log_read_data1,

  // status
  output logic            busy,
  output logic            done,
  output logic [3:0]      refused,
  output logic            log_refused,
  output logic [31:0]     fail,
  output logic [1:0]      log_fail
);

  logic       accept;
  logic [3:0] channel_pending;
  logic [3:0] channel_answered;
  logic       log_pending;

  assign accept = start_request && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_start <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      channel_pending <= '0;
      channel_answered <= '0;
      log_pending <= 1'b0;
    end else begin
      partition_start <= accept;
      if (accept) begin
        busy <= 1'b1;
        done <= 1'b0;
        channel_pending <= '1;
        channel_answered <= '0;
        log_pending <= 1'b1;
      end else begin
        channel_answered <= channel_answered | partition_busy;
        channel_pending <= channel_pending & ~(channel_answered & ~partition_busy);
        if (!partition_start && !log_owns) begin
          log_pending <= 1'b0;
        end
        if (busy && channel_pending == '0 && !log_pending) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Log engine, started with the partitions
  log_mbist u_log_mbist (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (partition_start),
    .log_empty      (log_empty),
    .owns           (log_owns),
    .finish         (log_finish),
    .refused        (log_refused),
    .fail           (log_fail),
    .memory_enable  (log_memory_enable),
    .memory_write   (log_memory_write),
    .memory_address (log_memory_address),
    .memory_data    (log_memory_data),
    .read_data0     (log_read_data0),
    .read_data1     (log_read_data1)
  );

  for (genvar n = 0; n < 4; n++) begin : gen_channel_status
    assign refused[n] = channel_answered[n] && partition_refused[n];
    assign fail[8*n+7:8*n] = {8{channel_answered[n]}} & partition_fail[n];
  end

endmodule
