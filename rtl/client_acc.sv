// ----------------------------------------------------------------------------
// client_acc.sv : client block FIFO with idle deletion
// ----------------------------------------------------------------------------

module client_acc
  import kavehlo_sar_pkg::*;
#(parameter  int NUM_CLIENTS = 4,
  localparam int DEPTH       = acc_depth_of(NUM_CLIENTS),      // entries
  localparam int WIDTH       = acc_level_bits_of(NUM_CLIENTS)  // level, room
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [2:0]             in_count,
  input  logic [LANES-1:0][65:0] in_block,
  input  logic                   delete_en,
  input  logic                   pop,
  input  logic                   pop_three,
  output logic [WIDTH-1:0]       level,
  output logic [LANES-1:0][65:0] head,
  output logic [LANES-1:0]       head_insert,
  output logic [2:0]             overflow,
  output logic                   deleted
);

  localparam int ROWS     = DEPTH / LANES;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int PTR_BITS = $clog2(DEPTH);

  // --------------------------------------------------------------------------
  // Deletion
  // --------------------------------------------------------------------------

  // Idle or ordered set, never the overhead marker
  function automatic logic removable_block(input logic [65:0] block);
    logic control;
    control = block[65:64] == SH_CONTROL;
    removable_block = control && ((block[7:0] == TYPE_IDLE && block[63:8] == '0)
                               || (block[7:0] == TYPE_ORDERED && block[35:32] != OCODE_FLEXE));
  endfunction

  logic [LANES-1:0] removable;
  logic [LANES-1:0] shifted;
  logic             removing;
  logic [2:0]       kept_count;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      removable[j] = in_count > 3'(j) && removable_block(in_block[j]);
    end
  end

  // Kept block k comes from input k + 1 once the removed block lies at or before k
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      shifted[j] = delete_en && (removable & LANES'((2 << j) - 1)) != '0;
    end
  end

  assign removing   = shifted[LANES-1];
  assign kept_count = in_count - {2'b00, removing};

  // --------------------------------------------------------------------------
  // Room and write count
  // --------------------------------------------------------------------------

  // A pop frees its entries for the writes of its cycle. A pop of three
  // follows a level below INSERT_LIMIT in the cycle before, and the level
  // rises by four a cycle at most, so it meets INSERT_LIMIT + 3 or less and
  // leaves room for four blocks. The late pop_three therefore stays out of
  // the room and the write enables; an assertion at the end checks this.
  logic [WIDTH-1:0] room;
  logic [2:0]       write_early;
  logic [WIDTH-1:0] level_written;
  logic [WIDTH-1:0] level_next;

  assign room        = WIDTH'(DEPTH) - level;
  assign write_early = (pop || WIDTH'({kept_count}) <= room) ? kept_count : room[2:0];

  // Level after a pop of none, three or four, selected last
  assign level_written = level + WIDTH'(write_early);

  always_comb begin
    if (!pop) begin
      level_next = level_written;
    end else if (pop_three) begin
      level_next = level_written - WIDTH'(3);
    end else begin
      level_next = level_written - WIDTH'(4);
    end
  end

  // --------------------------------------------------------------------------
  // Bank writes
  // --------------------------------------------------------------------------

  logic [PTR_BITS-1:0] write_pointer;
  logic [1:0]          write_bank;
  logic [ROW_BITS-1:0] write_row;

  assign write_bank = write_pointer[1:0];
  assign write_row  = write_pointer[PTR_BITS-1:2];

  logic [LANES-1:0][1:0]       offset;
  logic [LANES-1:0]            bank_write;
  logic [LANES-1:0][ROWS-1:0]  row_write;
  logic [LANES-1:0][LANES-1:0] source;
  logic [LANES-1:0][65:0]      bank_data;
  logic [LANES-1:0]            in_insert;
  logic [LANES-1:0]            bank_insert;

  // Insertion point of each input block
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      in_insert[i] = insert_point(in_block[i]);
    end
  end

  // Bank b takes kept block (b - write_bank) mod 4
  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      offset[b]     = 2'(b) - write_bank;
      bank_write[b] = {1'b0, offset[b]} < write_early;
      for (int r = 0; r < ROWS; r++) begin
        row_write[b][r] = write_row + ROW_BITS'(2'(b) < write_bank) == ROW_BITS'(r);
      end
      source[b]     = LANES'(1) << (offset[b] + 2'(shifted[offset[b]]));
      bank_data[b]  = '0;
      for (int i = 0; i < LANES; i++) begin
        bank_data[b] = bank_data[b] | ({66{source[b][i]}} & in_block[i]);
      end
      bank_insert[b] = (source[b] & in_insert) != '0;
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [LANES-1:0][ROWS-1:0][65:0] entry;
  logic [LANES-1:0][ROWS-1:0]       entry_insert;

  for (genvar b = 0; b < LANES; b++) begin : g_bank
    for (genvar r = 0; r < ROWS; r++) begin : g_row

      logic        entry_clk;
      logic [65:0] stored;
      logic        stored_insert;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (bank_write[b] && row_write[b][r]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored        <= bank_data[b];
        stored_insert <= bank_insert[b];
      end

      assign entry[b][r]        = stored;
      assign entry_insert[b][r] = stored_insert;

    end
  end

  // --------------------------------------------------------------------------
  // Head read
  // --------------------------------------------------------------------------

  // One-hot read selects keep the head path to two AND-OR stages. The
  // insertion flags take the same selects, because the picker decides
  // pop_three from them in the cycle of the read.
  logic [LANES-1:0]           read_bank;
  logic [LANES-1:0][ROWS-1:0] read_row;
  logic [LANES-1:0][65:0]     bank_out;
  logic [LANES-1:0]           bank_out_insert;

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      bank_out[b]        = '0;
      bank_out_insert[b] = (read_row[b] & entry_insert[b]) != '0;
      for (int r = 0; r < ROWS; r++) begin
        bank_out[b] = bank_out[b] | ({66{read_row[b][r]}} & entry[b][r]);
      end
    end
    for (int j = 0; j < LANES; j++) begin
      head[j]        = '0;
      head_insert[j] = 1'b0;
      for (int b = 0; b < LANES; b++) begin
        head[j]        = head[j] | ({66{read_bank[b]}} & bank_out[(b + j) % LANES]);
        head_insert[j] = head_insert[j] | (read_bank[b] && bank_out_insert[(b + j) % LANES]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pointers and level
  // --------------------------------------------------------------------------

  // A pop of four moves every bank on by one row. A pop of three leaves
  // the bank just before the head bank on its row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= LANES'(1);
      for (int b = 0; b < LANES; b++) begin
        read_row[b] <= ROWS'(1);
      end
    end else if (pop) begin
      if (pop_three) begin
        read_bank <= {read_bank[0], read_bank[LANES-1:1]};
      end
      for (int b = 0; b < LANES; b++) begin
        if (!(pop_three && read_bank[(b + 1) % LANES])) begin
          read_row[b] <= {read_row[b][ROWS-2:0], read_row[b][ROWS-1]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      level         <= '0;
      overflow      <= '0;
      deleted       <= 1'b0;
    end else begin
      write_pointer <= write_pointer + PTR_BITS'(write_early);
      level         <= level_next;
      overflow      <= kept_count - write_early;
      deleted       <= removing;
    end
  end

  // --------------------------------------------------------------------------
  // Premise of the room arithmetic, stored insertion flags
  // --------------------------------------------------------------------------

  // The checks wait until reset has been applied, as in the payload buffer.
  logic [7:0] reset_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_mark <= 8'hA5;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_mark == 8'hA5) begin
      assert (!(pop && pop_three) || level <= WIDTH'(INSERT_LIMIT + 3));
    end
  end

  // Only written entries hold defined blocks, so the flags are compared
  // with the decode below the level alone.
  always_ff @(posedge clk) begin
    if (rst_n && reset_mark == 8'hA5) begin
      for (int j = 0; j < LANES; j++) begin
        if (WIDTH'(j) < level) begin
          assert (head_insert[j] == insert_point(head[j]));
        end
      end
    end
  end

endmodule
