// ----------------------------------------------------------------------------
// gearbox.sv : per-client 257b to 256-bit payload words
// ----------------------------------------------------------------------------

module gearbox #(
  parameter int NUM_CLIENTS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [2:0]   in_client,
  input  logic [256:0] in_block,
  output logic         out_valid,
  output logic [2:0]   out_client,
  output logic [255:0] out_word
);

  // --------------------------------------------------------------------------
  // Stage 1: residue bit count
  // --------------------------------------------------------------------------

  logic [NUM_CLIENTS-1:0][7:0] residue_bits;
  logic [NUM_CLIENTS-1:0]      in_select;
  logic [7:0]                  in_shift;

  always_comb begin
    in_shift = '0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      in_select[c] = in_valid && in_client == 3'(c);
      if (in_select[c]) begin
        in_shift = residue_bits[c];
      end
    end
  end

  // Count wraps at 256, when the residue is one full word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residue_bits <= '0;
    end else begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        if (in_select[c]) begin
          residue_bits[c] <= residue_bits[c] + 8'd1;
        end
      end
    end
  end

  logic                   stage_valid;
  logic [2:0]             stage_client;
  logic [NUM_CLIENTS-1:0] stage_write;
  logic                   stage_wrap;
  logic                   flush;
  logic [256:0]           stage_block;

  // stage_valid equals a valid copy of the shift network, and keep holds
  // it as a register of its own in the netlist.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid  <= 1'b0;
      stage_client <= '0;
      stage_write  <= '0;
      stage_wrap   <= 1'b0;
      flush        <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      if (in_valid) begin
        stage_client <= in_client;
      end
      stage_write <= in_select;
      stage_wrap  <= in_valid && in_shift == 8'd255;
      flush       <= stage_wrap;
    end
  end

  always_ff @(posedge clk) begin
    stage_block <= in_block;
  end

  // Wide selects come from register copies of 32 loads each. The copies
  // carry keep so that synthesis does not merge them back into one flop.
  localparam int SHIFT_COPIES = 16;
  localparam int WORD_COPIES  = 8;

  logic [7:0][SHIFT_COPIES-1:0]            shift_copy;
  logic [WORD_COPIES-1:0]                  valid_copy;
  logic [NUM_CLIENTS-1:0][WORD_COPIES-1:0] read_copy;

  for (genvar b = 0; b < 8; b++) begin : g_shift_bit
    for (genvar k = 0; k < SHIFT_COPIES; k++) begin : g_copy
      logic copy;
      (* keep *)
      always_ff @(posedge clk) begin
        copy <= in_shift[b];
      end
      assign shift_copy[b][k] = copy;
    end
  end

  for (genvar k = 0; k < WORD_COPIES; k++) begin : g_valid_copy
    logic copy;
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy <= 1'b0;
      end else begin
        copy <= in_valid;
      end
    end
    assign valid_copy[k] = copy;
  end

  for (genvar c = 0; c < NUM_CLIENTS; c++) begin : g_read_client
    for (genvar k = 0; k < WORD_COPIES; k++) begin : g_copy
      logic copy;
      // A residue of zero bits may still hold the word of the last wrap, so it is not read
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          copy <= 1'b0;
        end else begin
          copy <= (in_shift != 8'd0 && in_select[c]) || (stage_wrap && stage_write[c]);
        end
      end
      assign read_copy[c][k] = copy;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: shift, merge and residue store
  // --------------------------------------------------------------------------

  // Logarithmic shifter, level b moves by 2**b
  logic [8:0][511:0] shift_level;
  logic [511:0]      shifted;
  logic [255:0]      residue_next;
  logic [255:0]      residue_word;
  logic [255:0]      word;

  assign shift_level[0] = {255'd0, stage_block};

  for (genvar b = 0; b < 8; b++) begin : g_shift_level
    logic [511:0] moved;
    assign moved = shift_level[b] << 2 ** b;
    for (genvar k = 0; k < SHIFT_COPIES; k++) begin : g_group
      assign shift_level[b + 1][32 * k +: 32] = shift_copy[b][k] ? moved[32 * k +: 32] : shift_level[b][32 * k +: 32];
    end
  end

  assign shifted      = shift_level[8];
  assign residue_next = shifted[511:256];

  logic [NUM_CLIENTS-1:0][255:0] residue_read;

  for (genvar c = 0; c < NUM_CLIENTS; c++) begin : g_residue

    logic         residue_clk;
    logic [255:0] residue;

    clock_gate u_residue_gate (
      .clk     (clk),
      .enable  (stage_write[c]),
      .scan_en (scan_en),
      .gclk    (residue_clk)
    );

    always_ff @(posedge residue_clk) begin
      residue <= residue_next;
    end

    for (genvar k = 0; k < WORD_COPIES; k++) begin : g_group
      assign residue_read[c][32 * k +: 32] = {32{read_copy[c][k]}} & residue[32 * k +: 32];
    end

  end

  always_comb begin
    residue_word = '0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      residue_word = residue_word | residue_read[c];
    end
  end

  // After a wrap the flush cycle has no block and sends the full residue alone
  for (genvar k = 0; k < WORD_COPIES; k++) begin : g_word
    assign word[32 * k +: 32] = residue_word[32 * k +: 32] | ({32{valid_copy[k]}} & shifted[32 * k +: 32]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_client <= '0;
    end else begin
      out_valid  <= stage_valid || flush;
      out_client <= stage_client;
    end
  end

  always_ff @(posedge clk) begin
    out_word <= word;
  end

endmodule
