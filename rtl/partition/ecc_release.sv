// Completion scoreboard and in-order release of one channel.
// Each entry has a reserved bit (set when its granule passes the input check),
// a valid bit and a status (set when the decoder writes the bank). In one cycle
// the release looks at valid[head] and valid[head+1], releases up to two
// granules while the output FIFO has room, reads them from both banks and
// advances the head. Released entries return their credits on in_release.
module ecc_release #(
  parameter int ENTRIES = 128
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           reserve_request,
  input  logic [1:0][7:0]      request_tag,
  input  logic [1:0]           write_valid,
  input  logic [1:0][7:0]      write_tag,
  input  logic [1:0][1:0]      write_status,
  input  logic                 has_room,
  input  logic                 clear_entries,
  output logic [ENTRIES-1:0]   reserved,
  output logic                 any_reserved,
  output logic [1:0]           bank_read_enable,
  output logic [1:0][6:0]      bank_read_row,
  output logic                 releasing,
  output logic                 read_valid,
  output logic                 read_pair,
  output logic                 read_swap,
  output logic [1:0][7:0]      read_tag,
  output logic [1:0][1:0]      read_status,
  output logic [1:0]           in_release
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int ROWS = ENTRIES / 2;
  localparam int ROW_BITS = INDEX_BITS - 1;

  // Two-level decode of a row number, all zero unless enabled
  function automatic logic [ROWS-1:0] row_decode(input logic [ROW_BITS-1:0] number, input logic enable);
    logic [7:0]        low;
    logic [ROWS/8-1:0] high;
    logic [ROWS-1:0]   result;
    for (int j = 0; j < 8; j++) begin
      low[j] = enable && number[2:0] == 3'(j);
    end
    for (int k = 0; k < ROWS / 8; k++) begin
      high[k] = number[ROW_BITS-1:3] == (ROW_BITS-3)'(k);
    end
    for (int r = 0; r < ROWS; r++) begin
      result[r] = low[r % 8] && high[r / 8];
    end
    return result;
  endfunction

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0][1:0] status;

  // Head pointer
  // The head is kept as its row and bank, with the row of head+1 in a
  // register of its own, so no adder sits in front of the lookups.
  logic [ROW_BITS-1:0] row;
  logic                odd;
  logic [ROW_BITS-1:0] row_next;

  // Entry selects
  logic [1:0][ROWS-1:0] request_row;
  logic [1:0][ROWS-1:0] write_row;
  logic [ROWS-1:0]      head_row;

  for (genvar pc = 0; pc < 2; pc++) begin : g_select
    assign request_row[pc] = row_decode(request_tag[pc][INDEX_BITS-1:1], reserve_request[pc]);
    assign write_row[pc] = row_decode(write_tag[pc][INDEX_BITS-1:1], write_valid[pc]);
  end

  // The head rows are decoded only while the output FIFO has room, so
  // has_room reaches the entries through the eight predecoded lines instead
  // of fanning out to every entry.
  assign head_row = row_decode(row, has_room);

  // Scoreboard entries
  // An entry is released when it is valid and either it is the head, or the
  // entry before it is the head and valid, and the FIFO has room. Using the
  // entry's own neighbours keeps the wide lookups off this path.
  logic [ENTRIES-1:0] head_select;
  logic [ENTRIES-1:0] released;
  logic [ENTRIES-1:0] set_reserved;
  logic [ENTRIES-1:0] set_valid;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    localparam int PREVIOUS = (i + ENTRIES - 1) % ENTRIES;

    assign head_select[i] = head_row[i / 2] && odd == 1'(i % 2);
    assign released[i] = valid[i] && (head_select[i] || head_select[PREVIOUS] && valid[PREVIOUS]);
    assign set_reserved[i] = request_row[i % 2][i / 2] && !reserved[i];
    assign set_valid[i] = write_row[i % 2][i / 2];

    always_ff @(posedge clk) begin
      if (set_valid[i]) begin
        status[i] <= write_status[i % 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      valid <= '0;
    end else begin
      reserved <= set_reserved | (reserved & ~released & ~{ENTRIES{clear_entries}});
      valid <= set_valid | (valid & ~released & ~{ENTRIES{clear_entries}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_reserved <= 1'b0;
    end else begin
      any_reserved <= |reserved;
    end
  end

  // Release check
  // Entries head and head+1 lie in different banks. Bank 1 holds the odd
  // entry of the head's row, and bank 0 the even entry of the row of head+1.
  // Both are looked up as AND-OR trees over the decoded rows, which are ready
  // early because they come straight from registers. A lookup is valid only
  // while the FIFO has room.
  logic [ROWS-1:0] row_next_select;
  logic [ROWS-1:0] valid_even;
  logic [ROWS-1:0] valid_odd;
  logic [1:0][ROWS-1:0] status_even;
  logic [1:0][ROWS-1:0] status_odd;

  assign row_next_select = row_decode(row_next, has_room);

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    assign valid_even[r] = valid[2 * r];
    assign valid_odd[r] = valid[2 * r + 1];
    for (genvar b = 0; b < 2; b++) begin : g_bit
      assign status_even[b][r] = status[2 * r][b];
      assign status_odd[b][r] = status[2 * r + 1][b];
    end
  end

  logic       bank0_valid;
  logic       bank1_valid;
  logic [1:0] bank0_status;
  logic [1:0] bank1_status;
  logic       release_first;
  logic       release_second;

  assign bank0_valid = |(valid_even & row_next_select);
  assign bank1_valid = |(valid_odd & head_row);
  assign release_first = odd ? bank1_valid : bank0_valid;
  assign release_second = release_first && (odd ? bank0_valid : bank1_valid);
  assign releasing = release_first;

  for (genvar b = 0; b < 2; b++) begin : g_status_bit
    assign bank0_status[b] = |(status_even[b] & row_next_select);
    assign bank1_status[b] = |(status_odd[b] & head_row);
  end

  // Head advance
  //   one released: head+1 is {row_next, !odd}, the row after it is row+1
  //   two released: head+2 is {row+1, odd}, the row after it is row_next+1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= '0;
      odd <= 1'b0;
      row_next <= '0;
    end else if (release_second) begin
      row <= row + 1'b1;
      row_next <= row_next + 1'b1;
    end else if (release_first) begin
      row <= row_next;
      odd <= !odd;
      row_next <= row + 1'b1;
    end
  end

  // Bank reads
  // A bank is read whenever its entry is valid and the FIFO has room, even
  // if the entry is not released, which keeps the release decision off the
  // read enables. A valid entry is never rewritten before its release, so
  // such a read never meets a write of its row, and its data is not used.
  assign bank_read_enable[0] = bank0_valid;
  assign bank_read_enable[1] = bank1_valid;
  assign bank_read_row[0] = 7'(row_next);
  assign bank_read_row[1] = 7'(row);

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_pair <= 1'b0;
      in_release <= '0;
    end else begin
      read_valid <= release_first;
      read_pair <= release_second;
      in_release <= {release_second, release_first && !release_second};
    end
  end

  always_ff @(posedge clk) begin
    if (release_first) begin
      read_swap <= odd;
      read_tag[0] <= 8'({row, odd});
      read_tag[1] <= 8'({row_next, !odd});
      read_status[0] <= odd ? bank1_status : bank0_status;
      read_status[1] <= odd ? bank0_status : bank1_status;
    end
  end

endmodule
