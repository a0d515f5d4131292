// Memory BIST of the channel's eight completion macros.
// A start lowers in_ready and waits 16 cycles for granules already on their
// way. If any granule passed the input check in that window, or anything is
// still reserved, in the read stage or in the output FIFO, the test is refused
// and traffic goes on. Otherwise March C- runs on all macros at once with
// solid backgrounds, one operation per cycle, and the scoreboard is cleared
// at the end.
module ecc_mbist (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mbist_start,
  input  logic                granule_passed,
  input  logic                any_reserved,
  input  logic                pipeline_busy,
  input  logic [1:0][255:0]   bank_data,
  output logic                in_ready,
  output logic                mbist_busy,
  output logic                mbist_refused,
  output logic [7:0]          mbist_fail,
  output logic                bist_select,
  output logic                bist_write_enable,
  output logic                bist_read_enable,
  output logic [6:0]          bist_row,
  output logic                bist_background,
  output logic                clear_entries
);

  localparam int DRAIN_CYCLES = 16;
  localparam logic [2:0] FINISH = 3'd6;

  logic       testing;
  logic [2:0] element;
  logic [6:0] count;
  logic       write_phase;
  logic       passed_seen;
  logic       compare;
  logic       expected;

  // March C- elements
  //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  // An element with a read and a write spends two cycles per row, reading in
  // the first and writing in the second, so no read meets a write of its row.
  logic element_reads;
  logic element_writes;
  logic element_down;
  logic row_done;
  logic element_done;

  assign element_reads = element != 3'd0 && element != FINISH;
  assign element_writes = element <= 3'd4;
  assign element_down = element == 3'd3 || element == 3'd4;
  assign row_done = write_phase || !element_writes || !element_reads;
  assign element_done = row_done && &count;

  assign bist_select = testing;
  assign bist_read_enable = testing && element_reads && !write_phase;
  assign bist_write_enable = testing && element_writes && (write_phase || !element_reads);
  assign bist_row = element_down ? ~count : count;

  // The written background is element bit 0, straight from its flop, because
  // it fans out to every data input of the eight macros. Reads expect the
  // opposite background.
  assign bist_background = element[0];
  assign clear_entries = testing && element == FINISH;

  // Start, drain window and decision
  logic start;
  logic decide;
  logic refuse;
  logic finished;

  assign start = mbist_start && !mbist_busy;
  assign decide = mbist_busy && !testing && count == 7'(DRAIN_CYCLES - 1);
  // The last granule that can pass was presented while the pins still
  // showed ready, and was checked 13 cycles before the decision, so the
  // registered flag covers it.
  assign refuse = passed_seen || any_reserved || pipeline_busy;
  assign finished = testing && element == FINISH;

  logic busy_next;

  assign busy_next = start || mbist_busy && !(decide && refuse) && !finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_busy <= 1'b0;
      in_ready <= 1'b0;
      testing <= 1'b0;
      passed_seen <= 1'b0;
      mbist_refused <= 1'b0;
    end else begin
      mbist_busy <= busy_next;
      in_ready <= !busy_next;
      testing <= testing ? !finished : decide && !refuse;
      passed_seen <= !start && (passed_seen || granule_passed);
      mbist_refused <= !start && (mbist_refused || decide && refuse);
    end
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element <= '0;
      count <= '0;
      write_phase <= 1'b0;
    end else if (start || decide) begin
      element <= '0;
      count <= '0;
      write_phase <= 1'b0;
    end else if (testing) begin
      element <= element_done ? element + 3'd1 : element;
      count <= row_done ? count + 7'd1 : count;
      write_phase <= !row_done;
    end else if (mbist_busy) begin
      count <= count + 7'd1;
    end
  end

  // Read check
  // Data read at one edge is compared in the next cycle, against the
  // background that the read expected.
  logic [7:0] mismatch;

  for (genvar k = 0; k < 8; k++) begin : g_compare
    logic [63:0] word;
    assign word = bank_data[k / 4][64 * (k % 4) +: 64];
    assign mismatch[k] = expected ? !(&word) : |word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
      mbist_fail <= '0;
    end else begin
      compare <= bist_read_enable;
      mbist_fail <= start ? '0 : mbist_fail | (compare ? mismatch : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (bist_read_enable) begin
      expected <= !element[0];
    end
  end

endmodule
