// ----------------------------------------------------------------------------
// reg_bridge.sv : four-phase register bridge from hclk to core_clk
// ----------------------------------------------------------------------------

module reg_bridge (
  // hclk side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        br_req,
  input  logic        br_write,
  input  logic [11:0] br_addr,
  input  logic [15:0] br_wdata,
  output logic        br_done,
  output logic        br_error,
  output logic [31:0] br_rdata,
  output logic        br_core_in_reset,
  output logic        br_irq,

  // core_clk side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_wr_en,
  output logic        reg_rd_en,
  output logic [11:0] reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        core_irq
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic req;
  logic ack;
  logic req_sync;
  logic ack_sync;
  logic core_running;

  sync_bit u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_sync)
  );

  sync_bit u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_bit u_core_reset_sync (
    .clk (hclk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  sync_bit u_irq_sync (
    .clk (hclk),
    .d   (core_irq),
    .q   (br_irq)
  );

  assign br_core_in_reset = !core_running;

  // --------------------------------------------------------------------------
  // hclk side
  // --------------------------------------------------------------------------

  logic        hold_write;
  logic [11:0] hold_addr;
  logic [15:0] hold_wdata;
  logic        busy;
  logic        open;
  logic        finish;
  logic        abort;
  logic        open_next;

  // Holding registers
  // They have no reset, so that an AHB reset in mid-handshake can never
  // hand the core an address or data word with cleared bits.
  always_ff @(posedge hclk) begin
    if (br_req) begin
      hold_write <= br_write;
      hold_addr  <= br_addr;
      hold_wdata <= br_wdata;
    end
  end

  // Request and answer
  assign open      = br_req | busy;
  assign finish    = req & ack_sync;
  assign abort     = open & br_core_in_reset;
  assign open_next = open & !finish & !br_core_in_reset;

  // A new request waits until the last acknowledge has fallen, also after
  // a request ended by a core reset or abandoned by an AHB reset.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      busy     <= 1'b0;
      req      <= 1'b0;
      br_done  <= 1'b0;
      br_error <= 1'b0;
    end else begin
      busy     <= open_next;
      req      <= open_next & !ack_sync;
      br_done  <= finish | abort;
      br_error <= abort;
    end
  end

  // Read data capture
  logic [31:0] read_hold;

  always_ff @(posedge hclk) begin
    if (finish) begin
      br_rdata <= read_hold;
    end
  end

  // --------------------------------------------------------------------------
  // core_clk side
  // --------------------------------------------------------------------------

  logic req_seen;
  logic start;
  logic access_write;
  logic address_valid;
  logic access_done;

  assign start = req_sync & !req_seen;

  // Request capture
  // The address is presented one cycle ahead of reg_wr_en or reg_rd_en,
  // so the register decode can be registered.
  always_ff @(posedge core_clk) begin
    if (start) begin
      access_write <= hold_write;
      reg_addr     <= hold_addr;
      reg_wdata    <= hold_wdata;
    end
  end

  // req_seen resets high, so a request that is still up when a core reset
  // ends is never served after the reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_seen      <= 1'b1;
      address_valid <= 1'b0;
      reg_wr_en     <= 1'b0;
      reg_rd_en     <= 1'b0;
      access_done   <= 1'b0;
      ack           <= 1'b0;
    end else begin
      req_seen      <= req_sync;
      address_valid <= start;
      reg_wr_en     <= address_valid & access_write;
      reg_rd_en     <= address_valid & !access_write;
      access_done   <= reg_wr_en | reg_rd_en;
      ack           <= req_sync & (ack | access_done);
    end
  end

  // Read data hold
  always_ff @(posedge core_clk) begin
    if (access_done) begin
      read_hold <= reg_rdata;
    end
  end

endmodule
