// A register bank whose clock gate takes its enable from an input port, for
// the port-gate check's planted run
module port_gate_plant (
  input  wire clk,
  input  wire load,
  input  wire data,
  output wire q
);
  wire gated;
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(load), .SE(1'b0), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R u_bit (.CLK(gated), .D(data), .QN(q));
endmodule
