// March C- engine for the two error-log macros, run side by side at one
// address with solid backgrounds: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
// down(r1,w0), up(r0), one operation per cycle and 2,560 in all. Each read is
// compared in the next cycle, when the macro output is valid. The engine runs
// only on an empty log and owns the macros until its last compare.
module log_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        log_empty,
  output logic        owns,
  output logic        finish,
  output logic        refused,
  output logic [1:0]  fail,

  output logic        memory_enable,
  output logic        memory_write,
  output logic [7:0]  memory_address,
  output logic        memory_data,
  input  logic [63:0] read_data0,
  input  logic [63:0] read_data1
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       compare;
  logic       expected;

  logic       descending;
  logic       write_only;
  logic       read_only;
  logic       operation_write;
  logic       address_done;
  logic       element_end;
  logic [2:0] next_element;

  // Element decode
  assign descending = element == 3'd3 || element == 3'd4;
  assign write_only = element == 3'd0;
  assign read_only = element == LAST_ELEMENT;
  assign operation_write = write_only || (!read_only && second);
  assign address_done = write_only || read_only || second;
  assign element_end = address_done && address == (descending ? 8'd0 : 8'd255);
  assign next_element = element + 3'd1;

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      compare <= 1'b0;
      refused <= 1'b0;
    end else begin
      compare <= running && !operation_write;
      if (start) begin
        running <= log_empty;
        refused <= !log_empty;
      end else if (running && element_end && element == LAST_ELEMENT) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (running) begin
      second <= !address_done;
      if (element_end) begin
        element <= next_element;
        address <= next_element == 3'd3 || next_element == 3'd4 ? 8'd255 : 8'd0;
      end else if (address_done) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // Reads of elements 1 to 5 expect 0, 1, 0, 1, 0.
  always_ff @(posedge clk) begin
    if (running) begin
      expected <= !element[0];
    end
  end

  // Compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start) begin
      fail <= '0;
    end else if (compare) begin
      fail[0] <= fail[0] || read_data0 != {64{expected}};
      fail[1] <= fail[1] || read_data1 != {64{expected}};
    end
  end

  assign owns = running || compare;
  assign finish = compare && !running;

  assign memory_enable = running;
  assign memory_write = operation_write;
  assign memory_address = address;
  assign memory_data = element[0];

endmodule
