// Hobby-LL link layer
module hobby_ll
  import hll_pkg::*;
#(
  parameter int STAGE_DEPTH = 6
) (
  // link clocks and reset
  input  logic                 clk_lnk_f,
  input  logic                 clk_lnk_r,
  input  logic                 rst_lnk_n,

  // mesh clock and reset
  input  logic                 clk_mesh,
  input  logic                 rst_mesh_n,

  // register clock and reset
  input  logic                 clk_cfg,
  input  logic                 rst_cfg_n,

  // PHY receive and transmit
  input  logic                 phy_rx_valid,
  input  logic [FLIT_W-1:0]    phy_rx_flit,
  output logic                 phy_tx_valid,
  output logic [FLIT_W-1:0]    phy_tx_flit,

  // mesh receive
  output logic                 mesh_rx_hdr_valid,
  output logic [HDR_W-1:0]     mesh_rx_hdr,
  input  logic [NUM_CLASSES-1:0] mesh_rx_hdr_ready,
  output logic                 mesh_rx_data_valid,
  output logic [BEAT_W-1:0]    mesh_rx_data,
  output logic                 mesh_rx_data_poison,
  input  logic                 mesh_rx_data_ready,

  // mesh transmit
  input  logic                 mesh_tx_hdr_valid,
  input  logic [HDR_W-1:0]     mesh_tx_hdr,
  output logic [NUM_CLASSES-1:0] mesh_tx_hdr_ready,
  input  logic                 mesh_tx_data_valid,
  input  logic [BEAT_W-1:0]    mesh_tx_data,
  output logic                 mesh_tx_data_ready,

  // register port
  input  logic                 cfg_req,
  input  logic                 cfg_write,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,

  // test
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 clk_scan,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // clocks after the switch and the scan muxes
  logic clk_lnk;
  logic clk_mesh_root;
  logic clk_cfg_root;
  logic rate_sel;
  logic rate_in_use;

  hll_clk_switch u_clk_switch (
    .clk_f       (clk_lnk_f),
    .clk_r       (clk_lnk_r),
    .clk_scan    (clk_scan),
    .test_mode   (test_mode),
    .rst_lnk_n   (rst_lnk_n),
    .rst_cfg_n   (rst_cfg_n),
    .select_r    (rate_sel),
    .clk_out     (clk_lnk),
    .using_r     (rate_in_use)
  );

  hll_clk_mux u_mesh_clk_mux (
    .clk_func    (clk_mesh),
    .clk_scan    (clk_scan),
    .test_mode   (test_mode),
    .clk_out     (clk_mesh_root)
  );

  hll_clk_mux u_cfg_clk_mux (
    .clk_func    (clk_cfg),
    .clk_scan    (clk_scan),
    .test_mode   (test_mode),
    .clk_out     (clk_cfg_root)
  );

  // reset synchronizers
  logic lnk_rst_n;
  logic mesh_rst_n;
  logic cfg_rst_n;
  logic queue_lnk_rst_n;
  logic queue_mesh_rst_n;
  logic both_lnk_rst_n;
  logic both_cfg_rst_n;
  logic queue_rst_raw_n;
  logic both_rst_raw_n;

  // A queue is in reset while either of its domains is
  assign queue_rst_raw_n = rst_lnk_n & rst_mesh_n;

  // Rate select and link shadows reset only while link and register resets are both asserted
  assign both_rst_raw_n = rst_lnk_n | rst_cfg_n;

  hll_reset_sync u_lnk_rst_sync (
    .clk         (clk_lnk),
    .rst_in_n    (rst_lnk_n),
    .test_mode   (test_mode),
    .rst_out_n   (lnk_rst_n)
  );

  hll_reset_sync u_mesh_rst_sync (
    .clk         (clk_mesh_root),
    .rst_in_n    (rst_mesh_n),
    .test_mode   (test_mode),
    .rst_out_n   (mesh_rst_n)
  );

  hll_reset_sync u_cfg_rst_sync (
    .clk         (clk_cfg_root),
    .rst_in_n    (rst_cfg_n),
    .test_mode   (test_mode),
    .rst_out_n   (cfg_rst_n)
  );

  hll_reset_sync u_queue_lnk_rst_sync (
    .clk         (clk_lnk),
    .rst_in_n    (queue_rst_raw_n),
    .test_mode   (test_mode),
    .rst_out_n   (queue_lnk_rst_n)
  );

  hll_reset_sync u_queue_mesh_rst_sync (
    .clk         (clk_mesh_root),
    .rst_in_n    (queue_rst_raw_n),
    .test_mode   (test_mode),
    .rst_out_n   (queue_mesh_rst_n)
  );

  hll_reset_sync u_both_lnk_rst_sync (
    .clk         (clk_lnk),
    .rst_in_n    (both_rst_raw_n),
    .test_mode   (test_mode),
    .rst_out_n   (both_lnk_rst_n)
  );

  hll_reset_sync u_both_cfg_rst_sync (
    .clk         (clk_cfg_root),
    .rst_in_n    (both_rst_raw_n),
    .test_mode   (test_mode),
    .rst_out_n   (both_cfg_rst_n)
  );

  // link-side signals between receive and transmit
  logic [SEQ_W-1:0] rx_expected;
  logic rx_retry_send;
  logic rx_ack_valid;
  logic [SEQ_W-1:0] rx_ack;
  logic rx_cr_valid;
  logic [3:0] rx_cr_pool;
  logic [3:0] rx_cr_count;
  logic rx_retry_req_valid;
  logic [SEQ_W-1:0] rx_retry_req_seq;
  logic rx_init_valid;
  logic rx_init_seen;
  logic rx_good_other;
  logic peer_reset;
  logic [2:0] rx_hdr_accept_valid;
  logic [2:0][3:0] rx_hdr_accept_pool;
  logic rx_free_valid;
  logic [3:0] rx_free_pool;
  logic rx_retry_wait;

  // events and status for the registers
  logic ev_crc_err;
  logic ev_retry_sent;
  logic ev_replay;
  logic ev_lost_valid;
  logic [8:0] ev_lost_count;
  logic ev_proto;
  logic ev_poison;
  logic st_active;
  logic st_replay;

  // link shadows of the registers
  logic [NUM_POOLS-1:0][LIMIT_W-1:0] credit_limit;
  logic [9:0] retry_timeout;

  // receive header queue
  logic rxq_wr_valid;
  logic [2:0] rxq_wr_class;
  logic [HDR_W-1:0] rxq_wr_data;
  logic rxq_freed_valid;
  logic [2:0] rxq_freed_class;
  logic [NUM_CLASSES-1:0][4:0] rxq_rd_count;
  logic rxq_rd_valid;
  logic [2:0] rxq_rd_class;
  logic [HDR_W-1:0] rxq_rd_data;
  logic rxq_release_valid;
  logic [2:0] rxq_release_class;

  // receive data queue
  logic rxd_wr_valid;
  logic rxd_wr_class;
  logic rxd_wr_half;
  logic [BEAT_W-1:0] rxd_wr_data;
  logic rxd_wr_poison;
  logic [1:0][5:0] rxd_rd_line_count;
  logic rxd_rd_valid;
  logic rxd_rd_class;
  logic rxd_rd_half;
  logic [BEAT_W-1:0] rxd_rd_data;
  logic rxd_rd_poison;
  logic rxd_pop_valid;
  logic rxd_pop_class;

  // transmit header queue
  logic txq_wr_valid;
  logic [2:0] txq_wr_class;
  logic [HDR_W-1:0] txq_wr_data;
  logic [NUM_CLASSES-1:0][4:0] txq_wr_free;
  logic [NUM_CLASSES-1:0][4:0] txq_rd_count;
  logic txq_rd_valid;
  logic [2:0] txq_rd_class;
  logic [HDR_W-1:0] txq_rd_data;

  // transmit data queue
  logic txd_wr_valid;
  logic txd_wr_class;
  logic txd_wr_half;
  logic [BEAT_W-1:0] txd_wr_data;
  logic [1:0][5:0] txd_wr_free;
  logic [1:0][5:0] txd_rd_line_count;
  logic txd_rd_valid;
  logic txd_rd_class;
  logic txd_rd_half;
  logic [BEAT_W-1:0] txd_rd_data;
  logic txd_pop_valid;
  logic txd_pop_class;

  // receive path
  hll_rx_path u_rx_path (
    .clk                 (clk_lnk),
    .rst_n               (lnk_rst_n),
    .flush_n             (queue_lnk_rst_n),
    .phy_rx_valid        (phy_rx_valid),
    .phy_rx_flit         (phy_rx_flit),
    .rx_expected         (rx_expected),
    .rx_retry_send       (rx_retry_send),
    .rx_ack_valid        (rx_ack_valid),
    .rx_ack              (rx_ack),
    .rx_cr_valid         (rx_cr_valid),
    .rx_cr_pool          (rx_cr_pool),
    .rx_cr_count         (rx_cr_count),
    .rx_retry_req_valid  (rx_retry_req_valid),
    .rx_retry_req_seq    (rx_retry_req_seq),
    .rx_init_valid       (rx_init_valid),
    .rx_init_seen        (rx_init_seen),
    .rx_good_other       (rx_good_other),
    .peer_reset          (peer_reset),
    .rx_hdr_accept_valid (rx_hdr_accept_valid),
    .rx_hdr_accept_pool  (rx_hdr_accept_pool),
    .rx_free_valid       (rx_free_valid),
    .rx_free_pool        (rx_free_pool),
    .rx_retry_wait       (rx_retry_wait),
    .retry_timeout       (retry_timeout),
    .ev_crc_err          (ev_crc_err),
    .hq_wr_valid         (rxq_wr_valid),
    .hq_wr_class         (rxq_wr_class),
    .hq_wr_data          (rxq_wr_data),
    .hq_freed_valid      (rxq_freed_valid),
    .hq_freed_class      (rxq_freed_class),
    .dq_wr_valid         (rxd_wr_valid),
    .dq_wr_class         (rxd_wr_class),
    .dq_wr_half          (rxd_wr_half),
    .dq_wr_data          (rxd_wr_data),
    .dq_wr_poison        (rxd_wr_poison)
  );

  // transmit path
  hll_tx_path #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_tx_path (
    .clk                 (clk_lnk),
    .rst_n               (lnk_rst_n),
    .flush_n             (queue_lnk_rst_n),
    .phy_tx_valid        (phy_tx_valid),
    .phy_tx_flit         (phy_tx_flit),
    .rx_expected         (rx_expected),
    .rx_retry_send       (rx_retry_send),
    .rx_ack_valid        (rx_ack_valid),
    .rx_ack              (rx_ack),
    .rx_cr_valid         (rx_cr_valid),
    .rx_cr_pool          (rx_cr_pool),
    .rx_cr_count         (rx_cr_count),
    .rx_retry_req_valid  (rx_retry_req_valid),
    .rx_retry_req_seq    (rx_retry_req_seq),
    .rx_init_valid       (rx_init_valid),
    .rx_init_seen        (rx_init_seen),
    .rx_good_other       (rx_good_other),
    .peer_reset          (peer_reset),
    .rx_hdr_accept_valid (rx_hdr_accept_valid),
    .rx_hdr_accept_pool  (rx_hdr_accept_pool),
    .rx_free_valid       (rx_free_valid),
    .rx_free_pool        (rx_free_pool),
    .credit_limit        (credit_limit),
    .retry_timeout       (retry_timeout),
    .ev_retry_sent       (ev_retry_sent),
    .ev_replay           (ev_replay),
    .ev_lost_valid       (ev_lost_valid),
    .ev_lost_count       (ev_lost_count),
    .ev_proto            (ev_proto),
    .st_active           (st_active),
    .st_replay           (st_replay),
    .tq_count            (txq_rd_count),
    .tq_rd_valid         (txq_rd_valid),
    .tq_rd_class         (txq_rd_class),
    .tq_rd_data          (txq_rd_data),
    .td_line_count       (txd_rd_line_count),
    .td_rd_valid         (txd_rd_valid),
    .td_rd_class         (txd_rd_class),
    .td_rd_half          (txd_rd_half),
    .td_rd_data          (txd_rd_data),
    .td_pop_valid        (txd_pop_valid),
    .td_pop_class        (txd_pop_class)
  );

  // receive queues, link writes and mesh reads
  hll_queue_hdr #(
    .ENTRIES     (128),
    .REGION      (RX_HDR_REGION)
  ) u_rx_hdr_queue (
    .wr_clk      (clk_lnk),
    .wr_rst_n    (queue_lnk_rst_n),
    .wr_valid    (rxq_wr_valid),
    .wr_class    (rxq_wr_class),
    .wr_data     (rxq_wr_data),
    .wr_free     (),
    .wr_freed_valid (rxq_freed_valid),
    .wr_freed_class (rxq_freed_class),
    .rd_clk      (clk_mesh_root),
    .rd_rst_n    (queue_mesh_rst_n),
    .rd_count    (rxq_rd_count),
    .rd_valid    (rxq_rd_valid),
    .rd_class    (rxq_rd_class),
    .rd_data     (rxq_rd_data),
    .rd_release_valid (rxq_release_valid),
    .rd_release_class (rxq_release_class)
  );

  hll_queue_data #(
    .LINES       (64),
    .POISON      (1)
  ) u_rx_data_queue (
    .wr_clk      (clk_lnk),
    .wr_rst_n    (queue_lnk_rst_n),
    .wr_valid    (rxd_wr_valid),
    .wr_class    (rxd_wr_class),
    .wr_half     (rxd_wr_half),
    .wr_data     (rxd_wr_data),
    .wr_poison   (rxd_wr_poison),
    .wr_free     (),
    .rd_clk      (clk_mesh_root),
    .rd_rst_n    (queue_mesh_rst_n),
    .rd_line_count (rxd_rd_line_count),
    .rd_valid    (rxd_rd_valid),
    .rd_class    (rxd_rd_class),
    .rd_half     (rxd_rd_half),
    .rd_data     (rxd_rd_data),
    .rd_poison   (rxd_rd_poison),
    .rd_pop_valid (rxd_pop_valid),
    .rd_pop_class (rxd_pop_class)
  );

  // transmit queues, mesh writes and link reads
  hll_queue_hdr #(
    .ENTRIES     (64),
    .REGION      (TX_HDR_REGION)
  ) u_tx_hdr_queue (
    .wr_clk      (clk_mesh_root),
    .wr_rst_n    (queue_mesh_rst_n),
    .wr_valid    (txq_wr_valid),
    .wr_class    (txq_wr_class),
    .wr_data     (txq_wr_data),
    .wr_free     (txq_wr_free),
    .wr_freed_valid (),
    .wr_freed_class (),
    .rd_clk      (clk_lnk),
    .rd_rst_n    (queue_lnk_rst_n),
    .rd_count    (txq_rd_count),
    .rd_valid    (txq_rd_valid),
    .rd_class    (txq_rd_class),
    .rd_data     (txq_rd_data),
    .rd_release_valid (txq_rd_valid),
    .rd_release_class (txq_rd_class)
  );

  hll_queue_data #(
    .LINES       (32),
    .POISON      (0)
  ) u_tx_data_queue (
    .wr_clk      (clk_mesh_root),
    .wr_rst_n    (queue_mesh_rst_n),
    .wr_valid    (txd_wr_valid),
    .wr_class    (txd_wr_class),
    .wr_half     (txd_wr_half),
    .wr_data     (txd_wr_data),
    .wr_poison   (1'b0),
    .wr_free     (txd_wr_free),
    .rd_clk      (clk_lnk),
    .rd_rst_n    (queue_lnk_rst_n),
    .rd_line_count (txd_rd_line_count),
    .rd_valid    (txd_rd_valid),
    .rd_class    (txd_rd_class),
    .rd_half     (txd_rd_half),
    .rd_data     (txd_rd_data),
    .rd_poison   (),
    .rd_pop_valid (txd_pop_valid),
    .rd_pop_class (txd_pop_class)
  );

  // mesh side
  hll_mesh_rx u_mesh_rx (
    .clk              (clk_mesh_root),
    .rst_n            (mesh_rst_n),
    .queue_rst_n      (queue_mesh_rst_n),
    .scan_en          (scan_en),
    .hq_count         (rxq_rd_count),
    .hq_rd_valid      (rxq_rd_valid),
    .hq_rd_class      (rxq_rd_class),
    .hq_rd_data       (rxq_rd_data),
    .hq_release_valid (rxq_release_valid),
    .hq_release_class (rxq_release_class),
    .dq_line_count    (rxd_rd_line_count),
    .dq_rd_valid      (rxd_rd_valid),
    .dq_rd_class      (rxd_rd_class),
    .dq_rd_half       (rxd_rd_half),
    .dq_rd_data       (rxd_rd_data),
    .dq_rd_poison     (rxd_rd_poison),
    .dq_pop_valid     (rxd_pop_valid),
    .dq_pop_class     (rxd_pop_class),
    .mesh_rx_hdr_valid  (mesh_rx_hdr_valid),
    .mesh_rx_hdr        (mesh_rx_hdr),
    .mesh_rx_hdr_ready  (mesh_rx_hdr_ready),
    .mesh_rx_data_valid (mesh_rx_data_valid),
    .mesh_rx_data       (mesh_rx_data),
    .mesh_rx_data_poison (mesh_rx_data_poison),
    .mesh_rx_data_ready (mesh_rx_data_ready),
    .ev_poison        (ev_poison)
  );

  hll_mesh_tx u_mesh_tx (
    .clk              (clk_mesh_root),
    .rst_n            (mesh_rst_n),
    .queue_rst_n      (queue_mesh_rst_n),
    .scan_en          (scan_en),
    .hq_free          (txq_wr_free),
    .hq_wr_valid      (txq_wr_valid),
    .hq_wr_class      (txq_wr_class),
    .hq_wr_data       (txq_wr_data),
    .dq_free          (txd_wr_free),
    .dq_wr_valid      (txd_wr_valid),
    .dq_wr_class      (txd_wr_class),
    .dq_wr_half       (txd_wr_half),
    .dq_wr_data       (txd_wr_data),
    .mesh_tx_hdr_valid  (mesh_tx_hdr_valid),
    .mesh_tx_hdr        (mesh_tx_hdr),
    .mesh_tx_hdr_ready  (mesh_tx_hdr_ready),
    .mesh_tx_data_valid (mesh_tx_data_valid),
    .mesh_tx_data       (mesh_tx_data),
    .mesh_tx_data_ready (mesh_tx_data_ready)
  );

  // registers
  hll_regs u_regs (
    .clk_cfg         (clk_cfg_root),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_both_rst_n  (both_cfg_rst_n),
    .clk_lnk         (clk_lnk),
    .lnk_rst_n       (lnk_rst_n),
    .lnk_both_rst_n  (both_lnk_rst_n),
    .clk_mesh        (clk_mesh_root),
    .mesh_rst_n      (mesh_rst_n),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .rate_sel        (rate_sel),
    .rate_in_use     (rate_in_use),
    .credit_limit    (credit_limit),
    .retry_timeout   (retry_timeout),
    .ev_crc_err      (ev_crc_err),
    .ev_retry_sent   (ev_retry_sent),
    .ev_replay       (ev_replay),
    .ev_lost_valid   (ev_lost_valid),
    .ev_lost_count   (ev_lost_count),
    .ev_proto        (ev_proto),
    .st_active       (st_active),
    .st_retry_wait   (rx_retry_wait),
    .st_replay       (st_replay),
    .ev_poison       (ev_poison)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
