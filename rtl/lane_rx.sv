// ----------------------------------------------------------------------------
// lane_rx.sv : lane input register and elastic buffer
// ----------------------------------------------------------------------------

module lane_rx (
  input  logic        lane_clk,
  input  logic        lane_rst_async_n,
  input  logic        test_mode,
  input  logic [65:0] lane_block,
  input  logic        lane_lock,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        rx_valid,
  output logic [65:0] rx_block,
  output logic        rx_lock,
  output logic        rx_lane_in_reset
);

  localparam int ENTRIES = 8;

  // --------------------------------------------------------------------------
  // Resets and in-reset flags
  // --------------------------------------------------------------------------

  logic       lane_reset_n;
  logic       core_in_reset;
  logic       core_in_reset_lane;
  logic       write_hold;
  logic [3:0] hold_pipe;
  logic       lane_in_reset;
  logic       lane_in_reset_core;
  logic       read_hold;

  reset_sync u_lane_reset (
    .clk         (lane_clk),
    .rst_async_n (lane_rst_async_n),
    .test_mode   (test_mode),
    .rst_n       (lane_reset_n)
  );

  // The core's flag stays up after its reset until the lane's flag has been
  // seen high. A lane whose clock is stopped through the reset then still
  // clears its buffer before the read side lets go.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_in_reset <= 1'b1;
    end else if (lane_in_reset_core) begin
      core_in_reset <= 1'b0;
    end
  end

  sync_bit u_core_flag_sync (
    .clk (lane_clk),
    .d   (core_in_reset),
    .q   (core_in_reset_lane)
  );

  assign write_hold = !lane_reset_n || core_in_reset_lane;

  // The write pointer clears from three lane cycles after the flag rises to
  // two before it falls, so the read side is held whenever the cleared
  // pointer can reach it. Writes stay off until the flag has fallen.
  always_ff @(posedge lane_clk) begin
    hold_pipe     <= {hold_pipe[2:0], write_hold};
    lane_in_reset <= write_hold || (|hold_pipe);
  end

  sync_bit u_lane_flag_sync (
    .clk (core_clk),
    .d   (lane_in_reset),
    .q   (lane_in_reset_core)
  );

  assign read_hold = !core_rst_n || core_in_reset || lane_in_reset_core;

  // Taken from the read hold, so the flag rises with the first cycle without
  // rx_valid and stays up while a stopped lane waits for its clock
  always_ff @(posedge core_clk) begin
    rx_lane_in_reset <= read_hold;
  end

  // --------------------------------------------------------------------------
  // Lane input register
  // --------------------------------------------------------------------------

  logic [66:0] input_word;

  always_ff @(posedge lane_clk) begin
    input_word <= {lane_lock, lane_block};
  end

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------

  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_binary_next;
  logic [3:0] read_gray_lane;
  logic       full;
  logic       write_enable;

  assign full         = write_gray == {~read_gray_lane[3:2], read_gray_lane[1:0]};
  assign write_enable = !lane_in_reset && !full;

  assign write_binary_next = write_binary + 4'd1;

  // Bit 3 of a Gray count equals bit 3 of its binary count, and keep stops
  // synthesis from merging the two registers.
  (* keep *)
  always_ff @(posedge lane_clk) begin
    if (hold_pipe[2]) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Buffer entries
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]       entry_gclk;
  logic [ENTRIES-1:0][66:0] entry_word;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry

    clock_gate u_entry_gate (
      .clk     (lane_clk),
      .enable  (write_enable && write_binary[2:0] == 3'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_gclk[entry])
    );

    logic [66:0] word;

    always_ff @(posedge entry_gclk[entry]) begin
      word <= input_word;
    end

    assign entry_word[entry] = word;

  end

  // --------------------------------------------------------------------------
  // Pointer synchronizers
  // --------------------------------------------------------------------------

  logic [3:0] read_gray;
  logic [3:0] write_gray_core;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync

    sync_bit u_write_sync (
      .clk (core_clk),
      .d   (write_gray[bit_index]),
      .q   (write_gray_core[bit_index])
    );

    sync_bit u_read_sync (
      .clk (lane_clk),
      .d   (read_gray[bit_index]),
      .q   (read_gray_lane[bit_index])
    );

  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic [3:0]  read_binary;
  logic [3:0]  read_binary_next;
  logic        read_enable;
  logic [66:0] read_word;

  // Entries are read straight from the lane flops. An entry is stable from
  // before its write pointer leaves the lane domain, so the synchronized
  // pointer qualifies it.
  assign read_enable      = !read_hold && write_gray_core != read_gray;
  assign read_binary_next = read_binary + 4'd1;
  assign read_word        = entry_word[read_binary[2:0]];

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (read_hold) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_hold) begin
      rx_valid <= 1'b0;
      rx_lock  <= 1'b0;
    end else begin
      rx_valid <= read_enable;
      if (read_enable) begin
        rx_lock <= read_word[66];
      end
    end
  end

  logic block_gclk;

  clock_gate u_block_gate (
    .clk     (core_clk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (block_gclk)
  );

  always_ff @(posedge block_gclk) begin
    rx_block <= read_word[65:0];
  end

endmodule
