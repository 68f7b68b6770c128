// ----------------------------------------------------------------------------
// core_regs.sv : core-domain registers, counters and interrupt
// ----------------------------------------------------------------------------

module core_regs
  import kavehlo_sar_pkg::*;
#(
  parameter int NUM_CLIENTS = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Register bridge
  input  logic                          reg_wr_en,
  input  logic                          reg_rd_en,
  input  logic [11:0]                   reg_addr,
  // No register field lies above bit 15, so the bridge carries bits 15 to 0.
  input  logic [15:0]                   reg_wdata,
  output logic [31:0]                   reg_rdata,
  output logic                          irq,

  // Lane and group state
  input  logic [LANES-1:0]              lane_in_reset,
  input  logic [LANES-1:0]              oh_locked,
  input  logic [LANES-1:0]              oh_crc_error,
  input  logic [LANES-1:0]              oh_lock_lost,
  input  logic [LANES-1:0][7:0]         oh_phy_number,
  input  logic [LANES-1:0][19:0]        oh_group_number,
  input  logic [LANES-1:0]              oh_calendar,
  input  logic                          aligned,
  input  logic                          align_lost,
  input  logic                          cal_in_use,
  input  logic                          cal_switched,

  // Calendar port
  output logic                          cal_wr_en,
  output logic                          cal_wr_b,
  output logic [5:0]                    cal_wr_slot,
  output logic [3:0]                    cal_wr_data,
  output logic                          cal_rd_b,
  output logic [5:0]                    cal_rd_slot,
  input  logic [3:0]                    cal_rd_data,

  // Clients
  input  logic [NUM_CLIENTS-1:0][2:0]   acc_overflow,
  input  logic [NUM_CLIENTS-1:0]        acc_deleted,
  input  logic [NUM_CLIENTS-1:0]        inserted,
  input  logic [NUM_CLIENTS-1:0][7:0]   fill_words,
  output logic [NUM_CLIENTS-1:0][7:0]   thresh_low,
  output logic [NUM_CLIENTS-1:0][7:0]   thresh_high
);

  // Word of each register in the low page, address divided by four
  localparam int STATUS          = 'h010 / 4;
  localparam int IRQ_STATUS      = 'h014 / 4;
  localparam int IRQ_ENABLE      = 'h018 / 4;
  localparam int LANE_INFO       = 'h020 / 4;
  localparam int LANE_CRC_ERRORS = 'h030 / 4;
  localparam int CLIENT_THRESH   = 'h040 / 4;
  localparam int CLIENT_FILL     = 'h060 / 4;
  localparam int CLIENT_OVERFLOW = 'h080 / 4;
  localparam int CLIENT_DELETED  = 'h0A0 / 4;
  localparam int CLIENT_INSERTED = 'h0C0 / 4;

  // Reset thresholds, in words of the client's payload memory
  localparam logic [7:0] THRESH_LOW        = 8'(THRESH_LOW_RESET);
  localparam logic [7:0] THRESH_HIGH       = 8'(thresh_high_reset_of(NUM_CLIENTS));

  // Saturating count with clear
  // A clear and an event in the same cycle leave a count of the event.
  function automatic logic [15:0] count_next(
    input logic [15:0] count,
    input logic        clear,
    input logic [2:0]  increment
  );
    logic [16:0] sum;
    sum = {1'b0, clear ? 16'h0000 : count} + 17'(increment);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  // reg_addr is held from the cycle before reg_wr_en or reg_rd_en until the
  // next access, so the decode is registered every cycle and is valid with
  // the enable. This keeps the wide read and clear decode off the enable path.
  logic       low_page;
  logic       cal_page;
  logic [7:0] group_select;
  logic [7:0] index_select;
  logic       cal_select;

  assign low_page = (reg_addr[11:8] == 4'h0) & (reg_addr[1:0] == 2'b00);

  // CAL_A from 0x100 and CAL_B from 0x200, 40 slots each
  assign cal_page = (reg_addr[11:10] == 2'b00)
                  & (reg_addr[9] != reg_addr[8])
                  & (reg_addr[1:0] == 2'b00)
                  & (reg_addr[7:2] < 6'(SLOTS));

  // Word of the low page as group (address bits 7:5) and index (bits 4:2)
  always_ff @(posedge clk) begin
    for (int value = 0; value < 8; value++) begin
      group_select[value] <= low_page & (reg_addr[7:5] == 3'(value));
      index_select[value] <= reg_addr[4:2] == 3'(value);
    end
    cal_select <= cal_page;
  end

  function automatic logic selected(
    input logic [7:0] group,
    input logic [7:0] index,
    input int         word
  );
    return group[word / 8] & index[word % 8];
  endfunction

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  logic [7:0] irq_status;
  logic [7:0] irq_enable;
  logic [7:0] irq_event;
  logic [7:0] irq_clear;
  logic       write_irq_status;
  logic       write_irq_enable;

  assign write_irq_status = reg_wr_en & selected(group_select, index_select, IRQ_STATUS);
  assign write_irq_enable = reg_wr_en & selected(group_select, index_select, IRQ_ENABLE);

  assign irq_event = {|oh_crc_error, |acc_overflow, cal_switched, align_lost, oh_lock_lost};
  assign irq_clear = {8{write_irq_status}} & reg_wdata[7:0];

  // An event in the cycle of its clear keeps the bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_event | (irq_status & ~irq_clear);
      if (write_irq_enable) begin
        irq_enable <= reg_wdata[7:0];
      end
      irq        <= |(irq_status & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Lane CRC error counters
  // --------------------------------------------------------------------------

  logic [LANES-1:0][15:0] crc_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic clear;

    assign clear = reg_wr_en & selected(group_select, index_select, LANE_CRC_ERRORS + lane);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        crc_count[lane] <= '0;
      end else begin
        crc_count[lane] <= count_next(crc_count[lane], clear, {2'b00, oh_crc_error[lane]});
      end
    end

  end

  // --------------------------------------------------------------------------
  // Client thresholds and counters
  // --------------------------------------------------------------------------

  logic [NUM_CLIENTS-1:0][15:0] overflow_count;
  logic [NUM_CLIENTS-1:0][15:0] deleted_count;
  logic [NUM_CLIENTS-1:0][15:0] inserted_count;

  for (genvar client = 0; client < NUM_CLIENTS; client++) begin : g_client

    logic write_thresh;
    logic clear_overflow;
    logic clear_deleted;
    logic clear_inserted;

    assign write_thresh   = reg_wr_en & selected(group_select, index_select, CLIENT_THRESH + client);
    assign clear_overflow = reg_wr_en & selected(group_select, index_select, CLIENT_OVERFLOW + client);
    assign clear_deleted  = reg_wr_en & selected(group_select, index_select, CLIENT_DELETED + client);
    assign clear_inserted = reg_wr_en & selected(group_select, index_select, CLIENT_INSERTED + client);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        thresh_low[client]     <= THRESH_LOW;
        thresh_high[client]    <= THRESH_HIGH;
        overflow_count[client] <= '0;
        deleted_count[client]  <= '0;
        inserted_count[client] <= '0;
      end else begin
        if (write_thresh) begin
          thresh_low[client]   <= reg_wdata[7:0];
          thresh_high[client]  <= reg_wdata[15:8];
        end
        overflow_count[client] <= count_next(overflow_count[client], clear_overflow, acc_overflow[client]);
        deleted_count[client]  <= count_next(deleted_count[client], clear_deleted, {2'b00, acc_deleted[client]});
        inserted_count[client] <= count_next(inserted_count[client], clear_inserted, {2'b00, inserted[client]});
      end
    end

  end

  // --------------------------------------------------------------------------
  // Calendar port
  // --------------------------------------------------------------------------

  logic [3:0] cal_read;

  // The calendar is read combinationally from the held address and
  // registered here, so the round trip to cal_demux has a whole cycle.
  assign cal_rd_b    = reg_addr[9];
  assign cal_rd_slot = reg_addr[7:2];

  always_ff @(posedge clk) begin
    cal_read <= cal_rd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_wr_en <= 1'b0;
    end else begin
      cal_wr_en <= reg_wr_en & cal_select;
    end
  end

  always_ff @(posedge clk) begin
    cal_wr_b    <= reg_addr[9];
    cal_wr_slot <= reg_addr[7:2];
    cal_wr_data <= reg_wdata[3:0];
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [63:0][31:0] word_map;
  logic [31:0]       read_value;

  // Low page map, unlisted words and absent clients read zero
  always_comb begin
    word_map = '0;
    word_map[STATUS]     = {22'b0, cal_in_use, aligned, lane_in_reset, oh_locked};
    word_map[IRQ_STATUS] = {24'b0, irq_status};
    word_map[IRQ_ENABLE] = {24'b0, irq_enable};
    for (int lane = 0; lane < LANES; lane++) begin
      word_map[LANE_INFO + lane]       = {3'b0, oh_calendar[lane], oh_group_number[lane], oh_phy_number[lane]};
      word_map[LANE_CRC_ERRORS + lane] = {16'b0, crc_count[lane]};
    end
    for (int client = 0; client < NUM_CLIENTS; client++) begin
      word_map[CLIENT_THRESH + client]   = {16'b0, thresh_high[client], thresh_low[client]};
      word_map[CLIENT_FILL + client]     = {24'b0, fill_words[client]};
      word_map[CLIENT_OVERFLOW + client] = {16'b0, overflow_count[client]};
      word_map[CLIENT_DELETED + client]  = {16'b0, deleted_count[client]};
      word_map[CLIENT_INSERTED + client] = {16'b0, inserted_count[client]};
    end
  end

  // AND-OR select of the decoded word
  always_comb begin
    read_value = {28'b0, {4{cal_select}} & cal_read};
    for (int word = 0; word < 64; word++) begin
      read_value = read_value | ({32{selected(group_select, index_select, word)}} & word_map[word]);
    end
  end

  // Valid in the cycle after reg_rd_en, zero otherwise
  always_ff @(posedge clk) begin
    reg_rdata <= {32{reg_rd_en}} & read_value;
  end

endmodule
