// Error-log memory: two fakeram_256x64 at one address, record bits [63:0]
// in macro 0 and [127:64] in macro 1, with the BIST port muxed in front.
module log_memory (
  input  logic         clk,

  // functional port
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,

  // BIST port, solid background
  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data
);

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_data;

  assign macro_enable = bist_select ? bist_enable : enable;
  assign macro_write = bist_select ? bist_write : write;
  assign macro_address = bist_select ? bist_address : address;
  assign macro_data = bist_select ? {128{bist_data}} : write_data;

  fakeram_256x64 u_macro0 (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data[63:0]),
    .rd_out  (read_data[63:0])
  );

  fakeram_256x64 u_macro1 (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data[127:64]),
    .rd_out  (read_data[127:64])
  );

endmodule
