// Register stage on a long run between regions, with or without reset.
module pipeline_stage #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b1
) (
  input  logic             clk,
  // A stage without reset carries payload and loads only under enable.
  // verilator lint_off UNUSEDSIGNAL
  input  logic             rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             enable,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // Keep: the stages of a run carry the same signal at different places, and
  // synthesis would otherwise merge stages whose inputs are equal, such as
  // the BIST start of every channel.
  if (RESET) begin : gen_reset
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_data <= '0;
      end else if (enable) begin
        out_data <= in_data;
      end
    end
  end else begin : gen_payload
    (* keep *)
    always_ff @(posedge clk) begin
      if (enable) begin
        out_data <= in_data;
      end
    end
  end

endmodule
