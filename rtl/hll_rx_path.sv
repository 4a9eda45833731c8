// Receive path
module hll_rx_path
  import hll_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush_n,

  // PHY receive
  input  logic                   phy_rx_valid,
  input  logic [FLIT_W-1:0]      phy_rx_flit,

  // to the transmit path
  output logic [SEQ_W-1:0]       rx_expected,
  output logic                   rx_retry_send,
  output logic                   rx_ack_valid,
  output logic [SEQ_W-1:0]       rx_ack,
  output logic                   rx_cr_valid,
  output logic [3:0]             rx_cr_pool,
  output logic [3:0]             rx_cr_count,
  output logic                   rx_retry_req_valid,
  output logic [SEQ_W-1:0]       rx_retry_req_seq,
  output logic                   rx_init_valid,
  output logic                   rx_init_seen,
  output logic                   rx_good_other,
  input  logic                   peer_reset,
  output logic [2:0]             rx_hdr_accept_valid,
  output logic [2:0][3:0]        rx_hdr_accept_pool,
  output logic                   rx_free_valid,
  output logic [3:0]             rx_free_pool,
  output logic                   rx_retry_wait,

  // register shadow and event
  input  logic [9:0]             retry_timeout,
  output logic                   ev_crc_err,

  // receive header queue
  output logic                   hq_wr_valid,
  output logic [2:0]             hq_wr_class,
  output logic [HDR_W-1:0]       hq_wr_data,
  input  logic                   hq_freed_valid,
  input  logic [2:0]             hq_freed_class,

  // receive data queue
  output logic                   dq_wr_valid,
  output logic                   dq_wr_class,
  output logic                   dq_wr_half,
  output logic [BEAT_W-1:0]      dq_wr_data,
  output logic                   dq_wr_poison
);

  // input register to decode
  logic in_valid;
  logic [PAYLOAD_W-1:0] in_payload;

  // decoded flit
  logic flit_valid;
  logic is_data;
  logic is_hdr;
  logic is_null;
  logic is_retry_req;
  logic is_replay_start;
  logic is_init;
  logic is_reserved;
  logic ack_valid;
  logic [SEQ_W-1:0] ack;
  logic cr_valid;
  logic [3:0] cr_pool;
  logic [3:0] cr_count;
  logic [15:0] control;
  logic [2:0] slot_valid;
  logic [2:0][3:0] slot_pool;
  logic [1:0] header_count;
  logic [2:0][HDR_W-1:0] headers;
  logic [CHUNK_W-1:0] chunk;
  logic poison;
  logic [2:0] owed;
  logic [1:0] line_class;
  logic [1:0] line_keep;
  logic data_unannounced;
  logic data_overlap;

  // decision
  logic accept;
  logic [1:0] stage_room;

  hll_rx_front u_front (
    .clk                 (clk),
    .rst_n               (rst_n),
    .peer_reset          (peer_reset),
    .retry_timeout       (retry_timeout),
    .phy_rx_valid        (phy_rx_valid),
    .phy_rx_flit         (phy_rx_flit),
    .in_valid            (in_valid),
    .in_payload          (in_payload),
    .flit_valid          (flit_valid),
    .is_data             (is_data),
    .is_hdr              (is_hdr),
    .is_null             (is_null),
    .is_retry_req        (is_retry_req),
    .is_replay_start     (is_replay_start),
    .is_init             (is_init),
    .is_reserved         (is_reserved),
    .ack_valid           (ack_valid),
    .ack                 (ack),
    .cr_valid            (cr_valid),
    .cr_pool             (cr_pool),
    .cr_count            (cr_count),
    .control             (control),
    .slot_valid          (slot_valid),
    .slot_pool           (slot_pool),
    .header_count        (header_count),
    .data_unannounced    (data_unannounced),
    .data_overlap        (data_overlap),
    .stage_room          (stage_room),
    .accept              (accept),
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
    .rx_hdr_accept_valid (rx_hdr_accept_valid),
    .rx_hdr_accept_pool  (rx_hdr_accept_pool),
    .rx_retry_wait       (rx_retry_wait),
    .ev_crc_err          (ev_crc_err)
  );

  hll_rx_decode u_decode (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush_n          (flush_n),
    .peer_reset       (peer_reset),
    .in_valid         (in_valid),
    .in_payload       (in_payload),
    .accept           (accept),
    .flit_valid       (flit_valid),
    .is_data          (is_data),
    .is_hdr           (is_hdr),
    .is_null          (is_null),
    .is_retry_req     (is_retry_req),
    .is_replay_start  (is_replay_start),
    .is_init          (is_init),
    .is_reserved      (is_reserved),
    .ack_valid        (ack_valid),
    .ack              (ack),
    .cr_valid         (cr_valid),
    .cr_pool          (cr_pool),
    .cr_count         (cr_count),
    .control          (control),
    .slot_valid       (slot_valid),
    .slot_pool        (slot_pool),
    .header_count     (header_count),
    .headers          (headers),
    .chunk            (chunk),
    .poison           (poison),
    .owed             (owed),
    .line_class       (line_class),
    .line_keep        (line_keep),
    .data_unannounced (data_unannounced),
    .data_overlap     (data_overlap)
  );

  hll_rx_hdr_stage u_hdr_stage (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush_n        (flush_n),
    .push_valid     (accept && is_hdr),
    .push_count     (header_count),
    .push_headers   (headers),
    .room           (stage_room),
    .hq_wr_valid    (hq_wr_valid),
    .hq_wr_class    (hq_wr_class),
    .hq_wr_data     (hq_wr_data),
    .hq_freed_valid (hq_freed_valid),
    .hq_freed_class (hq_freed_class),
    .free_valid     (rx_free_valid),
    .free_pool      (rx_free_pool)
  );

  hll_rx_repack u_repack (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush_n      (flush_n),
    .peer_reset   (peer_reset),
    .data_valid   (accept && is_data),
    .chunk        (chunk),
    .poison       (poison),
    .owed         (owed),
    .line_class   (line_class),
    .line_keep    (line_keep),
    .dq_wr_valid  (dq_wr_valid),
    .dq_wr_class  (dq_wr_class),
    .dq_wr_half   (dq_wr_half),
    .dq_wr_data   (dq_wr_data),
    .dq_wr_poison (dq_wr_poison)
  );

endmodule
