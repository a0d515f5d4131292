// One completion bank: four 128 x 64 register files side by side, with the
// memory BIST multiplexer in front of both ports.
module completion_bank (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_row,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_row,
  output logic [255:0] read_data,
  input  logic         bist_select,
  input  logic         bist_write_enable,
  input  logic         bist_read_enable,
  input  logic [6:0]   bist_row,
  input  logic         bist_background
);

  logic         wen;
  logic [6:0]   waddr;
  logic [255:0] wdata;
  logic         ren;
  logic [6:0]   raddr;

  // BIST multiplexer
  assign wen = bist_select ? bist_write_enable : write_enable;
  assign waddr = bist_select ? bist_row : write_row;
  assign wdata = bist_select ? {256{bist_background}} : write_data;
  assign ren = bist_select ? bist_read_enable : read_enable;
  assign raddr = bist_select ? bist_row : read_row;

  for (genvar k = 0; k < 4; k++) begin : g_macro
    fakeregfile_128x64 u_macro (
      .wclk      (clk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata[64*k +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rclk      (clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (read_data[64*k +: 64])
    );
  end

endmodule
