// Error log: one waiting place per channel, granted round-robin one per cycle
// into a 256-record FIFO in the log memory. A granted record is written with
// its channel and timestamp, or dropped and counted when the log is full or
// BIST owns the memory, and either way its place is freed and log_ready sent.
// A written record goes through a write register, so the macro is written in
// the cycle after the grant. In the cycle after a LOG_DATA0 take the memory
// port belongs to the read, so no place is granted in the cycle of the take.
module error_log (
  input  logic             clk,
  input  logic             rst_n,

  // channel records
  input  logic [3:0]       record_valid,
  input  logic [3:0][44:0] record_data,
  output logic [3:0]       record_ready,
  input  logic [3:0][1:0]  channel_dropped,

  // register file
  input  logic             take,
  output logic             taken,
  output logic [95:0]      holding,
  output logic             holding_valid,
  output logic [8:0]       count,
  input  logic             dropped_clear,
  output logic [31:0]      dropped,

  // memory BIST
  input  logic             bist_start,
  input  logic             bist_owns,
  input  logic             bist_finish,

  // log memory
  output logic             memory_enable,
  output logic             memory_write,
  output logic [7:0]       memory_address,
  output logic [127:0]     memory_write_data,
  input  logic [95:0]      memory_read_data
);

  logic [3:0]       place_valid;
  logic [3:0][44:0] place_record;
  logic [1:0]       last_channel;
  logic [3:0]       choice;
  logic [3:0]       grant;
  logic [1:0]       granted_channel;
  logic [44:0]      granted_record;
  logic             granted;
  logic             grant_enable;
  logic             write;
  logic             drop;

  logic [8:0]       count_up;
  logic [8:0]       count_down;
  logic [7:0]       write_pointer;
  logic             write_pending;
  logic [7:0]       write_address;
  logic [47:0]      write_timestamp;
  logic [46:0]      write_record;
  logic [7:0]       read_pointer;
  logic [47:0]      timestamp;

  logic             read_stage;
  logic             read_now;
  logic             read_done;
  logic             read_hit;

  logic             own_drop;
  logic [3:0]       drop_increment;
  logic [32:0]      dropped_sum;

  // Places
  for (genvar n = 0; n < 4; n++) begin : gen_place
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        place_valid[n] <= 1'b0;
      end else if (record_valid[n]) begin
        place_valid[n] <= 1'b1;
      end else if (grant[n]) begin
        place_valid[n] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (record_valid[n]) begin
        place_record[n] <= record_data[n];
      end
    end
  end

  // Round robin. Nothing is granted in the cycle before the read owns the
  // port, nor in the start cycle of the BIST engine, so that its check for an
  // empty log cannot race a write.
  assign grant_enable = !take && !bist_start;

  // The record is chosen from registered state alone, and the late take and
  // BIST terms only gate the grant, so they stay off the write data path.
  always_comb begin
    logic [1:0] candidate;
    choice = '0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_channel + 2'(step);
      if (place_valid[candidate] && choice == '0) begin
        choice[candidate] = 1'b1;
      end
    end
  end

  assign grant = grant_enable ? choice : 4'd0;

  always_comb begin
    granted_channel = '0;
    granted_record = '0;
    for (int n = 0; n < 4; n++) begin
      granted_channel = granted_channel | ({2{choice[n]}} & 2'(n));
      granted_record = granted_record | ({45{choice[n]}} & place_record[n]);
    end
  end

  assign granted = |grant;
  assign write = granted && !count[8] && !bist_owns;
  assign drop = granted && (count[8] || bist_owns);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_channel <= 2'd3;
      record_ready <= '0;
    end else begin
      record_ready <= grant;
      if (granted) begin
        last_channel <= granted_channel;
      end
    end
  end

  // FIFO
  assign read_now = read_stage && count != 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_finish) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  // A grant may meet the read in the read stage. The count's neighbours are
  // kept in registers, so the late grant only selects among them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      count_up <= 9'd1;
      count_down <= 9'h1ff;
    end else if (write != read_now) begin
      count <= write ? count_up : count_down;
      count_up <= write ? count_up + 9'd1 : count;
      count_down <= write ? count : count_down - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 48'd1;
    end
  end

  // Write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write;
    end
  end

  // Loaded whenever a record waits; only a granted write is used
  always_ff @(posedge clk) begin
    if (|place_valid) begin
      write_address <= write_pointer;
      write_timestamp <= timestamp;
      write_record <= {granted_channel, granted_record};
    end
  end

  // Memory port
  assign memory_enable = write_pending || read_now;
  assign memory_write = write_pending;
  assign memory_address = read_stage ? read_pointer : write_address;
  assign memory_write_data = {32'd0, write_timestamp, 1'b1, write_record};

  // Read into the holding register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      read_done <= 1'b0;
      read_hit <= 1'b0;
      taken <= 1'b0;
    end else begin
      read_stage <= take;
      read_done <= read_stage;
      read_hit <= read_now;
      taken <= read_done;
    end
  end

  // An empty read clears only holding_valid, and the register file reads a
  // holding register without it as 0.
  always_ff @(posedge clk) begin
    if (read_done && read_hit) begin
      holding <= memory_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding_valid <= 1'b0;
    end else if (read_done) begin
      holding_valid <= read_hit;
    end
  end

  // Dropped records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_drop <= 1'b0;
      drop_increment <= '0;
    end else begin
      own_drop <= drop;
      drop_increment <= {2'd0, channel_dropped[0]} + {2'd0, channel_dropped[1]}
                      + {2'd0, channel_dropped[2]} + {2'd0, channel_dropped[3]}
                      + {3'd0, own_drop};
    end
  end

  assign dropped_sum = {1'b0, dropped} + {29'd0, drop_increment};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (dropped_clear) begin
      dropped <= {28'd0, drop_increment};
    end else if (dropped_sum[32]) begin
      dropped <= '1;
    end else begin
      dropped <= dropped_sum[31:0];
    end
  end

endmodule
