// ----------------------------------------------------------------------------
// kavehlo_sar.sv : FlexE client to ODUflex mapper, block top
// ----------------------------------------------------------------------------

module kavehlo_sar
  import kavehlo_sar_pkg::*;
#(
  parameter int NUM_CLIENTS = 4
) (
  // West edge, lane 0
  input  logic                   lane_clk0,
  input  logic                   lane_rst_n0,
  input  logic [65:0]            lane0_block,
  input  logic                   lane0_lock,

  // West edge, lane 1
  input  logic                   lane_clk1,
  input  logic                   lane_rst_n1,
  input  logic [65:0]            lane1_block,
  input  logic                   lane1_lock,

  // West edge, lane 2
  input  logic                   lane_clk2,
  input  logic                   lane_rst_n2,
  input  logic [65:0]            lane2_block,
  input  logic                   lane2_lock,

  // West edge, lane 3
  input  logic                   lane_clk3,
  input  logic                   lane_rst_n3,
  input  logic [65:0]            lane3_block,
  input  logic                   lane3_lock,

  // East edge, framer payload port
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  output logic                   fr_ready,
  input  logic                   fr_req_valid,
  input  logic [2:0]             fr_req_client,
  output logic                   fr_rsp_valid,
  output logic                   fr_rsp_underflow,
  output logic [255:0]           fr_rsp_data,

  // South edge, AHB-Lite
  input  logic                   hclk,
  input  logic                   ahb_hresetn,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic                   ahb_irq,

  // North edge, test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic core_reset_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n)
  );

  // --------------------------------------------------------------------------
  // Lane receive and overhead lock
  // --------------------------------------------------------------------------

  logic [LANES-1:0]       lane_clk;
  logic [LANES-1:0]       lane_rst_async_n;
  logic [LANES-1:0][65:0] lane_block;
  logic [LANES-1:0]       lane_lock;

  assign lane_clk         = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_rst_async_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
  assign lane_block       = {lane3_block, lane2_block, lane1_block, lane0_block};
  assign lane_lock        = {lane3_lock, lane2_lock, lane1_lock, lane0_lock};

  logic [LANES-1:0]       rx_valid;
  logic [LANES-1:0][65:0] rx_block;
  logic [LANES-1:0]       rx_lock;
  logic [LANES-1:0]       rx_lane_in_reset;

  logic [LANES-1:0]       oh_valid;
  logic [LANES-1:0][65:0] oh_block;
  logic [LANES-1:0]       oh_marker;
  logic [LANES-1:0]       oh_locked;
  logic [LANES-1:0]       oh_crc_error;
  logic [LANES-1:0]       oh_lock_lost;
  logic [LANES-1:0][7:0]  oh_phy_number;
  logic [LANES-1:0][19:0] oh_group_number;
  logic [LANES-1:0]       oh_calendar;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    lane_rx u_lane_rx (
      .lane_clk         (lane_clk[lane]),
      .lane_rst_async_n (lane_rst_async_n[lane]),
      .test_mode        (test_mode),
      .lane_block       (lane_block[lane]),
      .lane_lock        (lane_lock[lane]),
      .core_clk         (core_clk),
      .core_rst_n       (core_reset_n),
      .scan_en          (scan_en),
      .rx_valid         (rx_valid[lane]),
      .rx_block         (rx_block[lane]),
      .rx_lock          (rx_lock[lane]),
      .rx_lane_in_reset (rx_lane_in_reset[lane])
    );

    oh_lock u_oh_lock (
      .clk              (core_clk),
      .rst_n            (core_reset_n),
      .rx_valid         (rx_valid[lane]),
      .rx_block         (rx_block[lane]),
      .rx_lock          (rx_lock[lane]),
      .rx_lane_in_reset (rx_lane_in_reset[lane]),
      .oh_valid         (oh_valid[lane]),
      .oh_block         (oh_block[lane]),
      .oh_marker        (oh_marker[lane]),
      .oh_locked        (oh_locked[lane]),
      .oh_crc_error     (oh_crc_error[lane]),
      .oh_lock_lost     (oh_lock_lost[lane]),
      .oh_phy_number    (oh_phy_number[lane]),
      .oh_group_number  (oh_group_number[lane]),
      .oh_calendar      (oh_calendar[lane])
    );

  end

  // --------------------------------------------------------------------------
  // Group deskew
  // --------------------------------------------------------------------------

  logic                   dk_restart;
  logic                   dk_start;
  logic                   dk_read;
  logic [LANES-1:0]       dk_marker_captured;
  logic [LANES-1:0]       dk_ready;
  logic [LANES-1:0]       dk_overflow;
  logic [LANES-1:0][65:0] dk_head;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_deskew

    deskew u_deskew (
      .clk              (core_clk),
      .rst_n            (core_reset_n),
      .scan_en          (scan_en),
      .in_valid         (oh_valid[lane]),
      .in_block         (oh_block[lane]),
      .in_marker        (oh_marker[lane]),
      .in_locked        (oh_locked[lane]),
      .restart          (dk_restart),
      .start            (dk_start),
      .read             (dk_read),
      .marker_captured  (dk_marker_captured[lane]),
      .ready            (dk_ready[lane]),
      .overflow         (dk_overflow[lane]),
      .head             (dk_head[lane])
    );

  end

  logic col_valid;
  logic col_first;
  logic aligned;
  logic align_lost;
  logic align_error;

  deskew_ctrl u_deskew_ctrl (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .locked             (oh_locked),
    .marker_captured    (dk_marker_captured),
    .ready              (dk_ready),
    .overflow           (dk_overflow),
    .align_error        (align_error),
    .restart            (dk_restart),
    .start              (dk_start),
    .read               (dk_read),
    .col_valid          (col_valid),
    .col_first          (col_first),
    .aligned            (aligned),
    .align_lost         (align_lost)
  );

  // --------------------------------------------------------------------------
  // Calendar demux and crossbar
  // --------------------------------------------------------------------------

  logic                          cal_wr_en;
  logic                          cal_wr_b;
  logic [5:0]                    cal_wr_slot;
  logic [3:0]                    cal_wr_data;
  logic                          cal_rd_b;
  logic [5:0]                    cal_rd_slot;
  logic [3:0]                    cal_rd_data;
  logic                          cal_in_use;
  logic                          cal_switched;

  logic [LANES-1:0]              dm_valid;
  logic [LANES-1:0][2:0]         dm_client;
  logic [LANES-1:0][65:0]        dm_block;

  cal_demux #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_cal_demux (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .col_valid          (col_valid),
    .col_first          (col_first),
    .col_block          (dk_head),
    .cal_wr_en          (cal_wr_en),
    .cal_wr_b           (cal_wr_b),
    .cal_wr_slot        (cal_wr_slot),
    .cal_wr_data        (cal_wr_data),
    .cal_rd_b           (cal_rd_b),
    .cal_rd_slot        (cal_rd_slot),
    .cal_rd_data        (cal_rd_data),
    .dm_valid           (dm_valid),
    .dm_client          (dm_client),
    .dm_block           (dm_block),
    .cal_in_use         (cal_in_use),
    .cal_switched       (cal_switched),
    .align_error        (align_error)
  );

  logic [NUM_CLIENTS-1:0][2:0]          xb_count;
  logic [NUM_CLIENTS-1:0][3:0][65:0]    xb_block;

  xbar #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_xbar (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .dm_valid           (dm_valid),
    .dm_client          (dm_client),
    .dm_block           (dm_block),
    .xb_count           (xb_count),
    .xb_block           (xb_block)
  );

  // --------------------------------------------------------------------------
  // Client accumulators and rate adaptation
  // --------------------------------------------------------------------------

  logic [NUM_CLIENTS-1:0][acc_level_bits_of(NUM_CLIENTS)-1:0] acc_level;
  logic [NUM_CLIENTS-1:0][3:0][65:0]    acc_head;
  logic [NUM_CLIENTS-1:0][3:0]          acc_head_insert;
  logic [NUM_CLIENTS-1:0]               acc_pop;
  logic [NUM_CLIENTS-1:0]               acc_pop_three;
  logic [NUM_CLIENTS-1:0]               acc_delete;
  logic [NUM_CLIENTS-1:0][2:0]          acc_overflow;
  logic [NUM_CLIENTS-1:0]               acc_deleted;

  for (genvar client = 0; client < NUM_CLIENTS; client++) begin : g_client
    client_acc #(.NUM_CLIENTS (NUM_CLIENTS))
               u_client_acc (
      .clk              (core_clk),
      .rst_n            (core_reset_n),
      .scan_en          (scan_en),
      .in_count         (xb_count[client]),
      .in_block         (xb_block[client]),
      .delete_en        (acc_delete[client]),
      .pop              (acc_pop[client]),
      .pop_three        (acc_pop_three[client]),
      .level            (acc_level[client]),
      .head             (acc_head[client]),
      .head_insert      (acc_head_insert[client]),
      .overflow         (acc_overflow[client]),
      .deleted          (acc_deleted[client])
    );

  end

  logic [NUM_CLIENTS-1:0]               fill_low;
  logic [NUM_CLIENTS-1:0]               fill_high;
  logic [NUM_CLIENTS-1:0]               room;
  logic                                 queue_ready;
  logic [NUM_CLIENTS-1:0]               inserted;

  logic                                 pick_valid;
  logic [2:0]                           pick_client;
  logic [3:0][65:0]                     pick_block;

  rate_adapt #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_rate_adapt (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .acc_level          (acc_level),
    .acc_head           (acc_head),
    .acc_head_insert    (acc_head_insert),
    .fill_low           (fill_low),
    .fill_high          (fill_high),
    .room               (room),
    .queue_ready        (queue_ready),
    .acc_pop            (acc_pop),
    .acc_pop_three      (acc_pop_three),
    .acc_delete         (acc_delete),
    .inserted           (inserted),
    .pick_valid         (pick_valid),
    .pick_client        (pick_client),
    .pick_block         (pick_block)
  );

  // --------------------------------------------------------------------------
  // Transcoder and gearbox
  // --------------------------------------------------------------------------

  logic                                 tc_valid;
  logic [2:0]                           tc_client;
  logic [256:0]                         tc_block;

  transcoder u_transcoder (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .in_valid           (pick_valid),
    .in_client          (pick_client),
    .in_block           (pick_block),
    .out_valid          (tc_valid),
    .out_client         (tc_client),
    .out_block          (tc_block)
  );

  logic                                 gb_valid;
  logic [2:0]                           gb_client;
  logic [255:0]                         gb_word;

  gearbox #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_gearbox (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .in_valid           (tc_valid),
    .in_client          (tc_client),
    .in_block           (tc_block),
    .out_valid          (gb_valid),
    .out_client         (gb_client),
    .out_word           (gb_word)
  );

  // --------------------------------------------------------------------------
  // Payload buffer and framer port
  // --------------------------------------------------------------------------

  logic                                 rq_valid;
  logic [2:0]                           rq_client;
  logic                                 rd_valid;
  logic                                 rd_underflow;
  logic [255:0]                         rd_data;

  logic [NUM_CLIENTS-1:0][7:0]          thresh_low;
  logic [NUM_CLIENTS-1:0][7:0]          thresh_high;
  logic [NUM_CLIENTS-1:0][7:0]          fill_words;

  payload_buf #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_payload_buf (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .wr_valid           (gb_valid),
    .wr_client          (gb_client),
    .wr_word            (gb_word),
    .rq_valid           (rq_valid),
    .rq_client          (rq_client),
    .rd_valid           (rd_valid),
    .rd_underflow       (rd_underflow),
    .rd_data            (rd_data),
    .thresh_low         (thresh_low),
    .thresh_high        (thresh_high),
    .fill_low           (fill_low),
    .fill_high          (fill_high),
    .room               (room),
    .queue_ready        (queue_ready),
    .fill_words         (fill_words)
  );

  framer_port u_framer_port (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .fr_ready           (fr_ready),
    .fr_req_valid       (fr_req_valid),
    .fr_req_client      (fr_req_client),
    .fr_rsp_valid       (fr_rsp_valid),
    .fr_rsp_underflow   (fr_rsp_underflow),
    .fr_rsp_data        (fr_rsp_data),
    .rq_valid           (rq_valid),
    .rq_client          (rq_client),
    .rd_valid           (rd_valid),
    .rd_underflow       (rd_underflow),
    .rd_data            (rd_data)
  );

  // --------------------------------------------------------------------------
  // AHB slave, register bridge and core registers
  // --------------------------------------------------------------------------

  logic                                 br_req;
  logic                                 br_write;
  logic [11:0]                          br_addr;
  logic [15:0]                          br_wdata;
  logic                                 br_done;
  logic                                 br_error;
  logic [31:0]                          br_rdata;
  logic                                 br_core_in_reset;
  logic                                 br_irq;

  ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .hresetn            (ahb_hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_irq            (ahb_irq),
    .br_req             (br_req),
    .br_write           (br_write),
    .br_addr            (br_addr),
    .br_wdata           (br_wdata),
    .br_done            (br_done),
    .br_error           (br_error),
    .br_rdata           (br_rdata),
    .br_core_in_reset   (br_core_in_reset),
    .br_irq             (br_irq)
  );

  logic                                 reg_wr_en;
  logic                                 reg_rd_en;
  logic [11:0]                          reg_addr;
  logic [15:0]                          reg_wdata;
  logic [31:0]                          reg_rdata;
  logic                                 core_irq;

  reg_bridge u_reg_bridge (
    .hclk               (hclk),
    .hresetn            (ahb_hresetn),
    .br_req             (br_req),
    .br_write           (br_write),
    .br_addr            (br_addr),
    .br_wdata           (br_wdata),
    .br_done            (br_done),
    .br_error           (br_error),
    .br_rdata           (br_rdata),
    .br_core_in_reset   (br_core_in_reset),
    .br_irq             (br_irq),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .reg_wr_en          (reg_wr_en),
    .reg_rd_en          (reg_rd_en),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .core_irq           (core_irq)
  );

  core_regs #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_core_regs (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .reg_wr_en          (reg_wr_en),
    .reg_rd_en          (reg_rd_en),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .irq                (core_irq),
    .lane_in_reset      (rx_lane_in_reset),
    .oh_locked          (oh_locked),
    .oh_crc_error       (oh_crc_error),
    .oh_lock_lost       (oh_lock_lost),
    .oh_phy_number      (oh_phy_number),
    .oh_group_number    (oh_group_number),
    .oh_calendar        (oh_calendar),
    .aligned            (aligned),
    .align_lost         (align_lost),
    .cal_in_use         (cal_in_use),
    .cal_switched       (cal_switched),
    .cal_wr_en          (cal_wr_en),
    .cal_wr_b           (cal_wr_b),
    .cal_wr_slot        (cal_wr_slot),
    .cal_wr_data        (cal_wr_data),
    .cal_rd_b           (cal_rd_b),
    .cal_rd_slot        (cal_rd_slot),
    .cal_rd_data        (cal_rd_data),
    .acc_overflow       (acc_overflow),
    .acc_deleted        (acc_deleted),
    .inserted           (inserted),
    .fill_words         (fill_words),
    .thresh_low         (thresh_low),
    .thresh_high        (thresh_high)
  );

endmodule
