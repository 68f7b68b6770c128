// ----------------------------------------------------------------------------
// framer_port.sv : east edge request and response registers
// ----------------------------------------------------------------------------

module framer_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         fr_ready,
  input  logic         fr_req_valid,
  input  logic [2:0]   fr_req_client,
  output logic         fr_rsp_valid,
  output logic         fr_rsp_underflow,
  output logic [255:0] fr_rsp_data,
  output logic         rq_valid,
  output logic [2:0]   rq_client,
  input  logic         rd_valid,
  input  logic         rd_underflow,
  input  logic [255:0] rd_data
);

  // These registers sit on an early clock branch to meet the east edge
  // budget, so only the shift gate stands on their port side.

  // --------------------------------------------------------------------------
  // Ready after reset
  // --------------------------------------------------------------------------

  logic [2:0] settle;
  logic       ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
      ready  <= 1'b0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      ready  <= settle[2];
    end
  end

  // --------------------------------------------------------------------------
  // Request registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
    end else begin
      rq_valid <= fr_req_valid && ready;
    end
  end

  always_ff @(posedge clk) begin
    rq_client <= fr_req_client;
  end

  // --------------------------------------------------------------------------
  // Response registers
  // --------------------------------------------------------------------------

  // The data register has no reset, so no gate stands between the bank mux
  // and its D pin on the slowest path of the block. Out of reset the bank
  // mux gives zero in a cycle without a response.
  logic         rsp_valid;
  logic         rsp_underflow;
  logic [255:0] rsp_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid     <= 1'b0;
      rsp_underflow <= 1'b0;
    end else begin
      rsp_valid     <= rd_valid;
      rsp_underflow <= rd_underflow;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= rd_data;
  end

  // --------------------------------------------------------------------------
  // Shift gate
  // --------------------------------------------------------------------------

  // The outputs stay low while scan_en is high. In shift the early branch
  // launches about 200 ps ahead of the mean scan_clk arrival, which the
  // shift budgets count hold from, and the functional budget from the
  // core_clk pin leaves no room for that much delay.
  assign fr_ready         = ready & ~scan_en;
  assign fr_rsp_valid     = rsp_valid & ~scan_en;
  assign fr_rsp_underflow = rsp_underflow & ~scan_en;
  assign fr_rsp_data      = rsp_data & {256{~scan_en}};

endmodule
