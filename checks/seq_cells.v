// Sequential ASAP7 cells for zero-delay netlist simulation, RVT names

// The flops update with nonblocking assignments, so a clock edge reaches every
// flop through the tree buffers and the clock gates before any output moves.
// The kit's own models update in the active region and race in zero delay.

// Scan flops
module SDFHx1_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
module SDFHx2_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
module SDFHx3_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
module SDFHx4_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// Plain flops
module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule
module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule
module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule
module DFFHQx4_ASAP7_75t_R (output reg Q, input D, CLK);
  always @(posedge CLK) Q <= D;
endmodule

// Clock gates: a latch open while CLK is low, then an AND
module ICG_LATCH_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  ICG_LATCH_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
module ICGx2_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  ICG_LATCH_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  ICG_LATCH_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
module ICGx3_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  ICG_LATCH_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
module ICGx4_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  ICG_LATCH_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  ICG_LATCH_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
module ICGx5_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  ICG_LATCH_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  ICG_LATCH_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  ICG_LATCH_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  ICG_LATCH_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
