// Data correction and severity merge (decoder cycle 7, output register).
// In the correcting modes (0 and 3) the data symbols at position0 and
// position1 take their error values, and a check symbol position changes no
// data. The granule status merges the verdict with the on-die severity by
// mode.
module rs_correct_merge
  import gf256_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [1:0]   in_verdict,
  input  logic [5:0]   in_position0,
  input  logic [5:0]   in_position1,
  input  logic [7:0]   in_value0,
  input  logic [7:0]   in_value1,
  input  logic [255:0] in_data,
  input  logic [1:0]   in_severity,
  input  logic [7:0]   in_tag,
  input  logic [1:0]   in_mode,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [7:0]   out_tag,
  output logic [1:0]   out_status,
  output logic [1:0]   out_severity,
  output logic [1:0]   out_mode,
  output logic [1:0]   out_verdict,
  output logic [5:0]   out_position0,
  output logic [5:0]   out_position1,
  output logic [7:0]   out_value0,
  output logic [7:0]   out_value1,
  output logic [1:0]   out_symbols_corrected
);

  localparam logic [1:0] STATUS_CLEAN = 2'b00;
  localparam logic [1:0] STATUS_CORRECTED = 2'b01;
  localparam logic [1:0] STATUS_POISONED = 2'b10;

  localparam logic [1:0] MODE_DETECT = 2'd1;
  localparam logic [1:0] MODE_BYPASS = 2'd2;

  localparam logic [1:0] SEVERITY_CORRECTED = 2'b01;
  localparam logic [1:0] SEVERITY_DETECTED = 2'b10;
  localparam logic [1:0] SEVERITY_UNCORRECTABLE = 2'b11;

  logic correcting_mode;
  logic decoder_corrected;
  logic [255:0] corrected_data;
  logic [1:0] status;

  assign correcting_mode = in_mode != MODE_DETECT && in_mode != MODE_BYPASS;
  assign decoder_corrected = in_verdict == 2'd1 || in_verdict == 2'd2;

  // Correction

  // The two positions are equal only where a value is zero (verdict 1 at
  // symbol 0, verdicts 0 and 3), so an AND-OR select of the values is enough.
  always_comb begin
    logic hit0;
    logic hit1;
    for (int j = 0; j < DATA_SYMBOLS; j++) begin
      hit0 = correcting_mode && in_position0 == 6'(j);
      hit1 = correcting_mode && in_position1 == 6'(j);
      corrected_data[8*j +: 8] = in_data[8*j +: 8] ^ (({8{hit0}} & in_value0) | ({8{hit1}} & in_value1));
    end
  end

  // Status merge

  always_comb begin
    case (in_mode)
      MODE_DETECT: begin
        if (in_severity[1] || in_verdict != 2'd0) begin
          status = STATUS_POISONED;
        end else if (in_severity == SEVERITY_CORRECTED) begin
          status = STATUS_CORRECTED;
        end else begin
          status = STATUS_CLEAN;
        end
      end
      MODE_BYPASS: begin
        if (in_severity[1]) begin
          status = STATUS_POISONED;
        end else if (in_severity == SEVERITY_CORRECTED) begin
          status = STATUS_CORRECTED;
        end else begin
          status = STATUS_CLEAN;
        end
      end
      default: begin
        if (in_severity == SEVERITY_UNCORRECTABLE || in_verdict == 2'd3
            || (in_severity == SEVERITY_DETECTED && in_verdict == 2'd0)) begin
          status = STATUS_POISONED;
        end else if (decoder_corrected || in_severity == SEVERITY_CORRECTED) begin
          status = STATUS_CORRECTED;
        end else begin
          status = STATUS_CLEAN;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_data <= corrected_data;
      out_tag <= in_tag;
      out_status <= status;
      out_severity <= in_severity;
      out_mode <= in_mode;
      out_verdict <= in_verdict;
      out_position0 <= in_position0;
      out_position1 <= in_position1;
      out_value0 <= in_value0;
      out_value1 <= in_value1;
      out_symbols_corrected <= (correcting_mode && decoder_corrected) ? in_verdict : 2'd0;
    end
  end

endmodule
