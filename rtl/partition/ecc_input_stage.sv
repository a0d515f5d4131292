// Partition input registers and tag checks of both pseudo-channels.
// The registers take the granules from the top's ingress slice (cycle 1), and
// the checks run on their outputs in cycle 2, in front of the decoders. A
// granule that passes every check goes to its decoder and reserves its entry,
// one that fails is dropped, flagged and counted.
module ecc_input_stage #(
  parameter int ENTRIES = 128
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         cfg_mode,
  input  logic               in_pc0_valid,
  input  logic [287:0]       in_pc0_codeword,
  input  logic [1:0]         in_pc0_severity,
  input  logic [7:0]         in_pc0_tag,
  input  logic               in_pc1_valid,
  input  logic [287:0]       in_pc1_codeword,
  input  logic [1:0]         in_pc1_severity,
  input  logic [7:0]         in_pc1_tag,
  input  logic               in_ready,
  input  logic [ENTRIES-1:0] reserved,
  output logic [1:0]         decoder_valid,
  output logic [1:0][287:0]  decoder_codeword,
  output logic [1:0][1:0]    decoder_severity,
  output logic [1:0][7:0]    decoder_tag,
  output logic [1:0][1:0]    decoder_mode,
  output logic [1:0]         reserve_request,
  output logic [1:0]         dropped,
  output logic [3:0]         protocol_flags
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [1:0]         in_valid;
  logic [1:0][287:0]  in_codeword;
  logic [1:0][1:0]    in_severity;
  logic [1:0][7:0]    in_tag;

  assign in_valid = {in_pc1_valid, in_pc0_valid};
  assign in_codeword = {in_pc1_codeword, in_pc0_codeword};
  assign in_severity = {in_pc1_severity, in_pc0_severity};
  assign in_tag = {in_pc1_tag, in_pc0_tag};

  // The granule checked now was presented at the pins two cycles ago, when
  // the pins showed the in_ready of three cycles ago (top register included).
  logic [2:0] ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
    end else begin
      ready_seen <= {ready_seen[1:0], in_ready};
    end
  end

  logic [1:0] parity_error;
  logic [1:0] range_error;
  logic [1:0] duplicate;
  logic [1:0] not_ready;

  for (genvar pc = 0; pc < 2; pc++) begin : g_pc
    logic       arrived;
    logic [7:0] tag;

    // Input registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrived <= 1'b0;
      end else begin
        arrived <= in_valid[pc];
      end
    end

    // The payload loads every cycle and is read only beside arrived. Gated
    // by in_valid, it would put an input port on a clock-gate enable.
    always_ff @(posedge clk) begin
      decoder_codeword[pc] <= in_codeword[pc];
      decoder_severity[pc] <= in_severity[pc];
      tag <= in_tag[pc];
      decoder_mode[pc] <= cfg_mode;
    end

    assign decoder_tag[pc] = tag;

    // Tag checks
    assign parity_error[pc] = arrived && tag[0] != 1'(pc);
    assign range_error[pc] = arrived && 9'(tag) >= 9'(ENTRIES);
    assign duplicate[pc] = arrived && 9'(tag) < 9'(ENTRIES) && reserved[tag[INDEX_BITS-1:0]];
    assign not_ready[pc] = arrived && !ready_seen[2];

    // The release stage sets the reservation on request unless the entry is
    // already reserved, which is the duplicate check read locally per entry.
    assign reserve_request[pc] = arrived && !parity_error[pc] && !range_error[pc] && !not_ready[pc];
    assign decoder_valid[pc] = reserve_request[pc] && !duplicate[pc];
    assign dropped[pc] = arrived && !decoder_valid[pc];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_flags <= '0;
    end else begin
      protocol_flags <= {|not_ready, |duplicate, |range_error, |parity_error};
    end
  end

endmodule
