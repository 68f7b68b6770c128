// ----------------------------------------------------------------------------
// payload_buf.sv : payload memory banks and write queue
// ----------------------------------------------------------------------------

module payload_buf
  import kavehlo_sar_pkg::*;
#(
  parameter int NUM_CLIENTS = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        wr_valid,
  input  logic [2:0]                  wr_client,
  input  logic [255:0]                wr_word,
  input  logic                        rq_valid,
  input  logic [2:0]                  rq_client,
  output logic                        rd_valid,
  output logic                        rd_underflow,
  output logic [255:0]                rd_data,
  input  logic [NUM_CLIENTS-1:0][7:0] thresh_low,
  input  logic [NUM_CLIENTS-1:0][7:0] thresh_high,
  output logic [NUM_CLIENTS-1:0]      fill_low,
  output logic [NUM_CLIENTS-1:0]      fill_high,
  output logic [NUM_CLIENTS-1:0]      room,
  output logic                        queue_ready,
  output logic [NUM_CLIENTS-1:0][7:0] fill_words
);

  localparam int ROWS  = client_rows_of(NUM_CLIENTS);
  localparam int WORDS = client_words_of(NUM_CLIENTS);

  // Write queue depth and count width of this client count. QUEUE_MARGIN
  // and ROOM_MARGIN of the package follow the pipeline from a pick to its
  // words: a pick reaches wr_valid seven cycles later and the second word
  // of a residue wrap one cycle after that, at any depth (section 7.1.5).
  localparam int QUEUE_DEPTH = queue_depth_of(NUM_CLIENTS);
  localparam int COUNT_BITS  = queue_count_bits_of(NUM_CLIENTS);

  // Order bits, one for each pair of entries
  localparam int PAIRS = QUEUE_DEPTH * (QUEUE_DEPTH - 1) / 2;

  // Order bit of entries a < b
  function automatic int order_bit(input int a, input int b);
    return a * QUEUE_DEPTH - a * (a + 1) / 2 + b - a - 1;
  endfunction

  // --------------------------------------------------------------------------
  // Read request, cycle 1
  // --------------------------------------------------------------------------

  logic [NUM_CLIENTS-1:0]      read_bank;
  logic [NUM_CLIENTS-1:0][7:0] read_row;

  logic                        request_empty;
  logic                        request_bank;
  logic [7:0]                  request_row;
  logic                        request_take;
  logic [NUM_CLIENTS-1:0]      read_take;

  // Client numbers of NUM_CLIENTS and above find no match and read as empty
  always_comb begin
    request_empty = 1'b1;
    request_bank  = 1'b0;
    request_row   = '0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (rq_client == 3'(c)) begin
        request_empty = fill_words[c] == 8'd0;
        request_bank  = read_bank[c];
        request_row   = read_row[c];
      end
    end
  end

  assign request_take = rq_valid && !request_empty;

  logic [1:0] next_read;

  assign next_read[0] = request_take && !request_bank;
  assign next_read[1] = request_take && request_bank;

  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      read_take[c] = request_take && rq_client == 3'(c);
    end
  end

  // --------------------------------------------------------------------------
  // Address registers, cycle 2
  // --------------------------------------------------------------------------

  logic       access_valid;
  logic       access_underflow;
  logic [1:0] access_read;
  logic [7:0] access_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid     <= 1'b0;
      access_underflow <= 1'b0;
      access_read      <= '0;
    end else begin
      access_valid     <= rq_valid;
      access_underflow <= rq_valid && request_empty;
      access_read      <= next_read;
    end
  end

  always_ff @(posedge clk) begin
    access_row <= request_row;
  end

  // --------------------------------------------------------------------------
  // Write queue entries
  // --------------------------------------------------------------------------

  logic [NUM_CLIENTS-1:0]      enqueue_bank;
  logic [NUM_CLIENTS-1:0][7:0] enqueue_row;

  logic [NUM_CLIENTS-1:0][QUEUE_DEPTH-1:0] client_tail;

  logic                        arrival_bank;
  logic [7:0]                  arrival_row;
  logic [QUEUE_DEPTH-1:0]      arrival_tail;
  logic [NUM_CLIENTS-1:0]      arrival;

  always_comb begin
    arrival_bank = 1'b0;
    arrival_row  = '0;
    arrival_tail = '0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      arrival[c] = wr_valid && wr_client == 3'(c);
      if (wr_client == 3'(c)) begin
        arrival_bank = enqueue_bank[c];
        arrival_row  = enqueue_row[c];
        arrival_tail = client_tail[c];
      end
    end
  end

  logic [QUEUE_DEPTH-1:0]              entry_valid;
  logic [QUEUE_DEPTH-1:0][2:0]         entry_client;
  logic [QUEUE_DEPTH-1:0]              entry_bank;
  logic [QUEUE_DEPTH-1:0][7:0]         entry_row;
  logic [QUEUE_DEPTH-1:0][255:0]       entry_word;
  logic [QUEUE_DEPTH-1:0]              entry_previous [QUEUE_DEPTH];

  logic [QUEUE_DEPTH-1:0]              free_slot;
  logic [QUEUE_DEPTH-1:0]              enqueue;
  logic [COUNT_BITS-1:0]               queue_count;

  // Lowest free slot
  always_comb begin
    logic below_taken;
    below_taken = 1'b1;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      free_slot[k] = below_taken && !entry_valid[k];
      below_taken  = below_taken && entry_valid[k];
    end
  end

  assign enqueue = wr_valid ? free_slot : '0;

  // Youngest slot of each client, the word in front of its next arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      client_tail <= '0;
    end else begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        if (arrival[c]) begin
          client_tail[c] <= free_slot;
        end
      end
    end
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry

    logic         entry_clk;
    logic [2:0]   client;
    logic         bank;
    logic [7:0]   row;
    logic [255:0] word;
    logic [QUEUE_DEPTH-1:0] previous;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (enqueue[k]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      client   <= wr_client;
      bank     <= arrival_bank;
      row      <= arrival_row;
      word     <= wr_word;
      previous <= arrival_tail;
    end

    assign entry_client[k]   = client;
    assign entry_bank[k]     = bank;
    assign entry_row[k]      = row;
    assign entry_word[k]     = word;
    assign entry_previous[k] = previous;

  end

  // --------------------------------------------------------------------------
  // Write select
  // --------------------------------------------------------------------------

  logic [PAIRS-1:0]                        pair_older;
  logic [QUEUE_DEPTH-1:0]                  ahead [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]                  client_head;
  logic [QUEUE_DEPTH-1:0]                  older_head [2];
  logic [QUEUE_DEPTH-1:0]                  head [2];
  logic [1:0]                              head_any;
  logic [NUM_CLIENTS-1:0]                  head_client [2];
  logic [QUEUE_DEPTH-1:0]                  follow [2];

  // ahead[i][j]: entry j is older than entry i
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (j < i) begin
          ahead[i][j] = pair_older[order_bit(j, i)];
        end else if (j > i) begin
          ahead[i][j] = !pair_older[order_bit(i, j)];
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
    end
  end

  // Older client heads in each bank
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      older_head[0][i] = 1'b0;
      older_head[1][i] = 1'b0;
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (client_head[j] && ahead[i][j]) begin
          older_head[entry_bank[j]][i] = 1'b1;
        end
      end
    end
  end

  // Oldest client head of each bank
  always_comb begin
    head_any = '0;
    for (int b = 0; b < 2; b++) begin
      head_client[b] = '0;
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head[0][i]  = client_head[i] && !entry_bank[i] && !older_head[0][i];
      head[1][i]  = client_head[i] && entry_bank[i] && !older_head[1][i];
      head_any[0] = head_any[0] | (client_head[i] && !entry_bank[i]);
      head_any[1] = head_any[1] | (client_head[i] && entry_bank[i]);
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < NUM_CLIENTS; c++) begin
          if (entry_client[i] == 3'(c)) begin
            head_client[b][c] = head_client[b][c] | head[b][i];
          end
        end
      end
    end
  end

  // Word right behind the oldest head of the other bank. A word that is not
  // a head still has its own client's older word in its previous slot.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        follow[b][i] = entry_valid[i] && !client_head[i] && (entry_previous[i] & head[1 - b]) != '0;
      end
    end
  end

  // A bank without a client head takes the word behind the head written on
  // the other bank, and both are written in a cycle without a read. Otherwise
  // two clients read in the same bank runs keep their heads on the bank being
  // read, and neither can be written faster than it is read.
  logic [1:0]             use_follow;
  logic [QUEUE_DEPTH-1:0] select [2];
  logic [7:0]             select_row [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      use_follow[b] = !head_any[b] && follow[b] != '0;
      select_row[b] = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        select[b][i]  = head[b][i] || (use_follow[b] && follow[b][i]);
        select_row[b] = select_row[b] | ({8{select[b][i]}} & entry_row[i]);
      end
    end
  end

  // The words picked now are written in the next cycle, so they must avoid
  // the bank of the read decided now. That read arrives late, so it only
  // gates the two bank selects.
  logic [1:0]             pick_bank;
  logic [QUEUE_DEPTH-1:0] pick;

  assign pick_bank[0] = !next_read[0] && (head_any[0] || (!next_read[1] && use_follow[0]));
  assign pick_bank[1] = !next_read[1] && (head_any[1] || (!next_read[0] && use_follow[1]));
  assign pick         = ({QUEUE_DEPTH{pick_bank[0]}} & select[0]) | ({QUEUE_DEPTH{pick_bank[1]}} & select[1]);

  // --------------------------------------------------------------------------
  // Client heads
  // --------------------------------------------------------------------------

  // A client head has no older word of its own. An entry becomes a head when
  // the word right in front of it is picked, because a pick is either a head
  // or the second word next to its picked head. Each outcome of pick_bank is
  // prepared, so that the late bank picks only drive the final selects.
  logic [QUEUE_DEPTH-1:0] same_client;
  logic [3:0]             arrival_clear;
  logic                   arrival_head;
  logic [QUEUE_DEPTH-1:0] previous_picked [2];

  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      same_client[j] = entry_valid[j] && entry_client[j] == wr_client;
    end
    for (int outcome = 0; outcome < 4; outcome++) begin
      arrival_clear[outcome] = 1'b1;
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        arrival_clear[outcome] = arrival_clear[outcome] && !(same_client[j] && !(outcome[0] && select[0][j]) && !(outcome[1] && select[1][j]));
      end
    end
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        previous_picked[b][i] = (entry_previous[i] & select[b]) != '0;
      end
    end
  end

  // An arriving word heads its client when every queued word of the client
  // is picked now
  assign arrival_head = arrival_clear[pick_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      client_head <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (enqueue[i]) begin
          client_head[i] <= arrival_head;
        end else begin
          client_head[i] <= entry_valid[i] && !pick[i] && (client_head[i] || (pick_bank[0] && previous_picked[0][i]) || (pick_bank[1] && previous_picked[1][i]));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write registers
  // --------------------------------------------------------------------------

  // Slot, row and client are kept for both banks, so that pick_bank only
  // has to reach the bank registers.
  logic [QUEUE_DEPTH-1:0] write_slot [2];
  logic [1:0]             write_bank;
  logic [7:0]             write_row [2];
  logic [NUM_CLIENTS-1:0] write_client [2];
  logic [NUM_CLIENTS-1:0] commit [2];
  logic [1:0][255:0]      write_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= '0;
    end else begin
      write_bank <= pick_bank;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      write_slot[b]   <= select[b];
      write_row[b]    <= select_row[b];
      write_client[b] <= use_follow[b] ? head_client[1 - b] : head_client[b];
    end
  end

  // A slot picked last cycle may be refilled now. Its word reaches the
  // macro on the same edge that loads the new one.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      commit[b]     = {NUM_CLIENTS{write_bank[b]}} & write_client[b];
      write_word[b] = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        write_word[b] = write_word[b] | ({256{write_slot[b][i]}} & entry_word[i]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue state
  // --------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] queue_arrival;
  logic [COUNT_BITS-1:0] queue_next;
  logic                  queue_room;

  // The pick comes late, so every outcome is prepared
  assign queue_arrival = queue_count + COUNT_BITS'(wr_valid);
  assign queue_next    = queue_arrival - COUNT_BITS'(pick_bank[0]) - COUNT_BITS'(pick_bank[1]);
  assign queue_room    = pick_bank == 2'b11 ? queue_arrival <= COUNT_BITS'(QUEUE_DEPTH - QUEUE_MARGIN + 2)
                       : pick_bank != '0    ? queue_arrival <= COUNT_BITS'(QUEUE_DEPTH - QUEUE_MARGIN + 1)
                       :                      queue_arrival <= COUNT_BITS'(QUEUE_DEPTH - QUEUE_MARGIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      queue_count <= '0;
      queue_ready <= 1'b0;
    end else begin
      entry_valid <= (entry_valid & ~pick) | enqueue;
      queue_count <= queue_next;
      queue_ready <= queue_room;
    end
  end

  // A new entry is younger than every other entry
  always_ff @(posedge clk) begin
    for (int a = 0; a < QUEUE_DEPTH; a++) begin
      for (int b = 0; b < QUEUE_DEPTH; b++) begin
        if (a < b && enqueue[b]) begin
          pair_older[order_bit(a, b)] <= 1'b1;
        end else if (a < b && enqueue[a]) begin
          pair_older[order_bit(a, b)] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Client pointers and fill
  // --------------------------------------------------------------------------

  logic [NUM_CLIENTS-1:0][7:0] held_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        enqueue_bank[c] <= 1'b0;
        enqueue_row[c]  <= 8'(c * ROWS);
        read_bank[c]    <= 1'b0;
        read_row[c]     <= 8'(c * ROWS);
      end
      held_words <= '0;
      fill_words <= '0;
      room       <= '0;
      fill_low   <= '0;
      fill_high  <= '0;
    end else begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin

        // Word pointers
        if (arrival[c]) begin
          enqueue_bank[c] <= !enqueue_bank[c];
          if (enqueue_bank[c]) begin
            enqueue_row[c] <= enqueue_row[c] == 8'(c * ROWS + ROWS - 1) ? 8'(c * ROWS) : enqueue_row[c] + 8'd1;
          end
        end
        if (read_take[c]) begin
          read_bank[c] <= !read_bank[c];
          if (read_bank[c]) begin
            read_row[c] <= read_row[c] == 8'(c * ROWS + ROWS - 1) ? 8'(c * ROWS) : read_row[c] + 8'd1;
          end
        end

        // Counts
        held_words[c] <= held_words[c] + 8'(arrival[c]) - 8'(read_take[c]);
        fill_words[c] <= fill_words[c] + 8'(commit[0][c]) + 8'(commit[1][c]) - 8'(read_take[c]);

        // Flags
        room[c]      <= held_words[c] <= 8'(WORDS - ROOM_MARGIN);
        fill_low[c]  <= fill_words[c] < thresh_low[c];
        fill_high[c] <= fill_words[c] > thresh_high[c];

      end
    end
  end

  // --------------------------------------------------------------------------
  // Payload macros
  // --------------------------------------------------------------------------

  logic [1:0]        macro_enable;
  logic [1:0][7:0]   macro_row;
  logic [1:0][255:0] macro_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      macro_enable[b] = access_read[b] || write_bank[b];
      macro_row[b]    = access_read[b] ? access_row : write_row[b];
    end
  end

  sram_256x128 u_bank0_low (
    .clk   (clk),
    .ce    (macro_enable[0]),
    .we    (write_bank[0]),
    .addr  (macro_row[0]),
    .wdata (write_word[0][127:0]),
    .rdata (macro_data[0][127:0])
  );

  sram_256x128 u_bank0_high (
    .clk   (clk),
    .ce    (macro_enable[0]),
    .we    (write_bank[0]),
    .addr  (macro_row[0]),
    .wdata (write_word[0][255:128]),
    .rdata (macro_data[0][255:128])
  );

  sram_256x128 u_bank1_low (
    .clk   (clk),
    .ce    (macro_enable[1]),
    .we    (write_bank[1]),
    .addr  (macro_row[1]),
    .wdata (write_word[1][127:0]),
    .rdata (macro_data[1][127:0])
  );

  sram_256x128 u_bank1_high (
    .clk   (clk),
    .ce    (macro_enable[1]),
    .we    (write_bank[1]),
    .addr  (macro_row[1]),
    .wdata (write_word[1][255:128]),
    .rdata (macro_data[1][255:128])
  );

  // --------------------------------------------------------------------------
  // Read data, cycle 3
  // --------------------------------------------------------------------------

  logic [1:0] data_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid     <= 1'b0;
      rd_underflow <= 1'b0;
      data_select  <= '0;
    end else begin
      rd_valid     <= access_valid;
      rd_underflow <= access_underflow;
      data_select  <= access_read;
    end
  end

  // Macro outputs are good only in the cycle after their read. Keep one
  // AND-OR level after the macro, on the slowest path of the block.
  assign rd_data = ({256{data_select[0]}} & macro_data[0]) | ({256{data_select[1]}} & macro_data[1]);

  // --------------------------------------------------------------------------
  // Queue and client limits
  // --------------------------------------------------------------------------

  // The checks wait until reset has been applied. The mark is a pattern
  // rather than one flag, so that an all-ones or a random power-up state
  // seldom arms them before the reset reaches this block.
  logic [7:0] reset_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_mark <= 8'hA5;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_mark == 8'hA5) begin
      assert (!wr_valid || entry_valid != '1);
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        assert (held_words[c] <= 8'(WORDS));
      end
    end
  end

endmodule
