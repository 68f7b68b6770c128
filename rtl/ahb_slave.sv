// ----------------------------------------------------------------------------
// ahb_slave.sv : AHB-Lite slave of the register port
// ----------------------------------------------------------------------------

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // SEQ and NONSEQ are served alike, so bit 0 of the transfer type is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // No register field lies above bit 15, so write data bits 31 to 16 are
  // not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // Register bridge
  output logic        br_req,
  output logic        br_write,
  output logic [11:0] br_addr,
  output logic [15:0] br_wdata,
  input  logic        br_done,
  input  logic        br_error,
  input  logic [31:0] br_rdata,
  input  logic        br_core_in_reset,
  input  logic        br_irq
);

  localparam logic [31:0] ID_VALUE    = 32'h4B53_4152;
  localparam logic [2:0]  SIZE_WORD   = 3'b010;
  localparam logic [3:0]  ADDR_ID     = 4'h0;
  localparam logic [3:0]  ADDR_STATUS = 4'h4;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic        transfer;
  logic        size_ok;
  logic        local_address;
  logic        local_read;
  logic        start_error;
  logic        start_bridge;
  logic [31:0] local_data;

  assign transfer      = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_ok       = ahb_hsize == SIZE_WORD;
  assign local_address = ahb_haddr[11:4] == 8'h00;

  assign local_read    = transfer & size_ok & local_address & !ahb_hwrite;
  assign start_error   = transfer & (!size_ok | !local_address & br_core_in_reset);
  assign start_bridge  = transfer & size_ok & !local_address & !br_core_in_reset;

  // Local registers
  always_comb begin
    unique case (ahb_haddr[3:0])
      ADDR_ID:     local_data = ID_VALUE;
      ADDR_STATUS: local_data = {31'b0, br_core_in_reset};
      default:     local_data = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  // The two response flops also hold the data phase state, so a low
  // hreadyout with a low hresp means a bridge access is outstanding.
  logic waiting;
  logic error_first;
  logic bridge_okay;
  logic bridge_error;
  logic waiting_next;
  logic error_first_next;

  assign waiting          = !ahb_hreadyout & !ahb_hresp;
  assign error_first      = !ahb_hreadyout & ahb_hresp;

  assign bridge_okay      = waiting & br_done & !br_error;
  assign bridge_error     = waiting & br_done & br_error;

  assign waiting_next     = start_bridge | waiting & !br_done;
  assign error_first_next = start_error | bridge_error;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
      ahb_irq       <= 1'b0;
      br_req        <= 1'b0;
    end else begin
      ahb_hreadyout <= !(waiting_next | error_first_next);
      ahb_hresp     <= error_first_next | error_first;
      ahb_hrdata    <= ({32{local_read}} & local_data) | ({32{bridge_okay}} & br_rdata);
      ahb_irq       <= br_irq;
      br_req        <= start_bridge;
    end
  end

  // --------------------------------------------------------------------------
  // Bridge request
  // --------------------------------------------------------------------------

  // The bridge takes address and control while br_req is high, one cycle
  // after the address phase, and the write data in the same cycle, which is
  // the first cycle of the data phase.
  always_ff @(posedge hclk) begin
    br_write <= ahb_hwrite;
    br_addr  <= ahb_haddr;
  end

  assign br_wdata = ahb_hwdata[15:0];

endmodule
