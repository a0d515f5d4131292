// AXI4-Lite slave on the AXI-domain clock, serving one transaction at a time.
// Each access becomes a request level to the core, held with its address and
// data until the core acknowledges. Every output comes from a flop, so a
// waiting transfer is seen in one cycle and its ready raised in the next while
// the master holds valid. If the core is in reset while a request is out, we
// end the transaction with SLVERR and read data 0.
module axi_lite_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // AXI4-Lite. Byte offsets within a word are ignored, and no register has
  // a writable bit above 15, so those address, data and strobe bits are
  // left unconnected.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] axi_awaddr,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic [15:0] axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // request to the core domain
  output logic        request,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [15:0] request_data,
  output logic [1:0]  request_strobe,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [31:0] core_read_data,
  input  logic        core_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic write_ready;
  logic idle;
  logic can_accept;
  logic answer;
  logic response_error;
  logic write_taken;
  logic read_taken;
  logic read_owed;
  logic read_first;

  assign idle = !write_ready && !axi_arready && !request && !axi_bvalid && !axi_rvalid;
  assign can_accept = idle && core_rst_n && !core_ack && !core_busy;
  assign answer = request && (!core_rst_n || core_ack);
  assign response_error = !core_rst_n || core_error;
  assign write_taken = write_ready && axi_awvalid && axi_wvalid;
  assign read_taken = axi_arready && axi_arvalid;
  assign read_first = read_owed && axi_arvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      axi_arready <= 1'b0;
      read_owed <= 1'b0;
      request <= 1'b0;
      request_write <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
    end else begin
      // Handshakes. A write needs address and data together and goes ahead
      // of a read that waits with it, unless the read has already waited
      // through a write: read_owed is set when a write is taken while a read
      // waits, and the read then goes next, so a read waits through at most
      // one write however many follow.
      write_ready <= can_accept && axi_awvalid && axi_wvalid && !read_first;
      axi_arready <= can_accept && axi_arvalid && (!(axi_awvalid && axi_wvalid) || read_first);
      read_owed <= axi_arvalid && (read_owed || write_taken) && !read_taken;
      // The master's reset can drop valid before ours arrives through the
      // synchronizer, so a transfer counts only if valid is still high.
      if (write_taken || read_taken) begin
        request <= 1'b1;
        request_write <= write_taken;
      end

      // Core answer
      if (answer) begin
        request <= 1'b0;
        if (request_write) begin
          axi_bvalid <= 1'b1;
          axi_bresp <= response_error ? RESP_SLVERR : RESP_OKAY;
        end else begin
          axi_rvalid <= 1'b1;
          axi_rresp <= response_error ? RESP_SLVERR : RESP_OKAY;
        end
      end

      // Responses
      if (axi_bvalid && axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      if (axi_rvalid && axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // Request registers. The gates open on the registered ready, and the
  // valid pins only select the data. Written as logic, the hold term keeps
  // the valid pins out of the clock-gate enables.
  logic [15:2] take_write_address;
  logic [15:2] take_read_address;
  logic [15:2] keep_address;
  logic [17:0] take_write_data;
  logic [17:0] keep_write_data;

  assign take_write_address = {14{write_taken}};
  assign take_read_address = {14{read_taken}};
  assign keep_address = {14{!write_taken && !read_taken}};
  assign take_write_data = {18{write_taken}};
  assign keep_write_data = {18{!write_taken}};

  always_ff @(posedge clk) begin
    if (write_ready || axi_arready) begin
      request_address <= take_write_address & axi_awaddr[15:2]
                       | take_read_address & axi_araddr[15:2]
                       | keep_address & request_address;
    end
  end

  always_ff @(posedge clk) begin
    if (write_ready) begin
      {request_data, request_strobe} <= take_write_data & {axi_wdata[15:0], axi_wstrb[1:0]}
                                      | keep_write_data & {request_data, request_strobe};
    end
  end

  always_ff @(posedge clk) begin
    if (answer && !request_write) begin
      axi_rdata <= core_rst_n ? core_read_data : '0;
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;

endmodule
