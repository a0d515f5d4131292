// Event counters of one channel, 32-bit saturating. The snapshot strobe copies
// the counters into the held values and clears them on the same edge, and the
// count arriving in that cycle becomes the new counter value, so every event
// lands in exactly one snapshot. GRANULES is read live at the snapshot, and the
// held values read as 0 until the first snapshot after a reset.
module channel_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [5:0][2:0]  increment,
  input  logic             snapshot,
  output logic [31:0]      granules,
  output logic [5:1][31:0] held,
  output logic             held_valid
);

  logic [5:0][31:0] count;

  for (genvar k = 0; k < 6; k++) begin : gen_counter
    logic [32:0] sum;

    assign sum = {1'b0, count[k]} + {30'd0, increment[k]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[k] <= '0;
      end else if (snapshot) begin
        count[k] <= {29'd0, increment[k]};
      end else if (sum[32]) begin
        count[k] <= '1;
      end else begin
        count[k] <= sum[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot) begin
      held <= count[5:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (snapshot) begin
      held_valid <= 1'b1;
    end
  end

  assign granules = count[0];

endmodule
