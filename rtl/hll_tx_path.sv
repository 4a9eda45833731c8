// Transmit path
module hll_tx_path
  import hll_pkg::*;
#(
  parameter int STAGE_DEPTH = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          flush_n,

  // PHY transmit
  output logic                          phy_tx_valid,
  output logic [FLIT_W-1:0]             phy_tx_flit,

  // from the receive path
  input  logic [SEQ_W-1:0]              rx_expected,
  input  logic                          rx_retry_send,
  input  logic                          rx_ack_valid,
  input  logic [SEQ_W-1:0]              rx_ack,
  input  logic                          rx_cr_valid,
  input  logic [3:0]                    rx_cr_pool,
  input  logic [3:0]                    rx_cr_count,
  input  logic                          rx_retry_req_valid,
  input  logic [SEQ_W-1:0]              rx_retry_req_seq,
  input  logic                          rx_init_valid,
  input  logic                          rx_init_seen,
  input  logic                          rx_good_other,
  output logic                          peer_reset,
  input  logic [2:0]                    rx_hdr_accept_valid,
  input  logic [2:0][3:0]               rx_hdr_accept_pool,
  input  logic                          rx_free_valid,
  input  logic [3:0]                    rx_free_pool,

  // register shadows
  input  logic [NUM_POOLS-1:0][LIMIT_W-1:0] credit_limit,
  input  logic [9:0]                    retry_timeout,

  // events and status
  output logic                          ev_retry_sent,
  output logic                          ev_replay,
  output logic                          ev_lost_valid,
  output logic [8:0]                    ev_lost_count,
  output logic                          ev_proto,
  output logic                          st_active,
  output logic                          st_replay,

  // transmit header queue
  input  logic [NUM_CLASSES-1:0][4:0]   tq_count,
  output logic                          tq_rd_valid,
  output logic [2:0]                    tq_rd_class,
  input  logic [HDR_W-1:0]              tq_rd_data,

  // transmit data queue
  input  logic [1:0][5:0]               td_line_count,
  output logic                          td_rd_valid,
  output logic                          td_rd_class,
  output logic                          td_rd_half,
  input  logic [BEAT_W-1:0]             td_rd_data,
  output logic                          td_pop_valid,
  output logic                          td_pop_class
);

  // Pipeline, one flit slot per clock, with no stall after the pick:
  //   pick      heads, credits, line flags and tokens give up to three headers or a data flit
  //   select    popped headers into slots, line reads issued
  //   assemble  payload with the acknowledge, or a control flit in an empty slot
  //   term      CRC of the payload with a zero seed
  //   final     seed term added, sequence number, retry buffer write
  //   output    new flit, replay read or INIT flit into the PHY register
  // A flit picked in clock k leaves at edge k + 5, and the acknowledge enters at assemble.

  // link state
  logic active;
  logic seen;

  // staged heads
  logic [NUM_CLASSES-1:0] head_valid;
  logic [NUM_CLASSES-1:0] head_vn;
  logic [NUM_CLASSES-1:0] head_pop;
  logic [NUM_CLASSES-1:0][HDR_W-1:0] head_popped;

  // credits
  logic [2*NUM_CLASSES-1:0] vn_ok;
  logic [2:0] vna_ok;
  logic [2*NUM_CLASSES-1:0] debit_vn;
  logic [2:0] debit_vna;
  logic credit_proto;

  // credit return
  logic offer_valid;
  logic offer_urgent;
  logic [3:0] offer_pool;
  logic [3:0] offer_count;
  logic offer_take;

  // control flits and replay
  logic [2:0] control_type;
  logic control_used;
  logic replay_start_due;
  logic replay_busy;
  logic window_ok;
  logic seq_issue;
  logic [SEQ_W-1:0] replay_first;
  logic [SEQ_W-1:0] replay_end;
  logic retry_proto;

  // assembled flit
  logic [PAYLOAD_W-1:0] asm_payload;
  logic asm_seq;
  logic [1:0] asm_headers;
  logic asm_retry_req;
  logic [1:0] asm_pipe_seq;
  logic term_pending;
  logic [2:0] pipe_seq;

  // final flit
  logic [FLIT_W-1:0] final_flit;
  logic final_seq;
  logic [1:0] final_headers;
  logic final_retry_req;

  // replay reads and tokens
  logic replay_valid;
  logic [FLIT_W-1:0] replay_flit;
  logic replay_miss;
  logic [3:0] tokens;

  // link state, grants and control flits
  hll_ack u_ack (
    .clk                 (clk),
    .rst_n               (rst_n),
    .flush_n             (flush_n),
    .rx_init_valid       (rx_init_valid),
    .rx_init_seen        (rx_init_seen),
    .rx_good_other       (rx_good_other),
    .rx_retry_send       (rx_retry_send),
    .rx_hdr_accept_valid (rx_hdr_accept_valid),
    .rx_hdr_accept_pool  (rx_hdr_accept_pool),
    .rx_free_valid       (rx_free_valid),
    .rx_free_pool        (rx_free_pool),
    .credit_limit        (credit_limit),
    .retry_timeout       (retry_timeout),
    .replay_start_due    (replay_start_due),
    .control_used        (control_used),
    .offer_take          (offer_take),
    .active              (active),
    .seen                (seen),
    .peer_reset          (peer_reset),
    .control_type        (control_type),
    .offer_valid         (offer_valid),
    .offer_urgent        (offer_urgent),
    .offer_pool          (offer_pool),
    .offer_count         (offer_count)
  );

  assign st_active = active;

  // staged class queues
  hll_tx_stage #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush_n     (flush_n),
    .tq_count    (tq_count),
    .tq_rd_valid (tq_rd_valid),
    .tq_rd_class (tq_rd_class),
    .tq_rd_data  (tq_rd_data),
    .head_valid  (head_valid),
    .head_vn     (head_vn),
    .pop         (head_pop),
    .popped      (head_popped)
  );

  // transmit credits
  hll_tx_credit u_credit (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (peer_reset | ~seen),
    .credit_limit (credit_limit),
    .grant_valid  (rx_cr_valid),
    .grant_pool   (rx_cr_pool),
    .grant_count  (rx_cr_count),
    .debit_vn     (debit_vn),
    .debit_vna    (debit_vna),
    .vn_ok        (vn_ok),
    .vna_ok       (vna_ok),
    .ev_proto     (credit_proto)
  );

  // pick, line reads and assembly
  hll_tx_pack u_pack (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush_n          (flush_n),
    .active           (active),
    .head_valid       (head_valid),
    .head_vn          (head_vn),
    .head_pop         (head_pop),
    .head_popped      (head_popped),
    .vn_ok            (vn_ok),
    .vna_ok           (vna_ok),
    .debit_vn         (debit_vn),
    .debit_vna        (debit_vna),
    .window_ok        (window_ok),
    .replay_busy      (replay_busy),
    .seq_issue        (seq_issue),
    .replay_first     (replay_first),
    .replay_end       (replay_end),
    .retry_bubble     (rx_retry_send),
    .offer_valid      (offer_valid),
    .offer_urgent     (offer_urgent),
    .offer_pool       (offer_pool),
    .offer_count      (offer_count),
    .offer_take       (offer_take),
    .control_type     (control_type),
    .control_used     (control_used),
    .ack              (rx_expected),
    .tokens           (tokens),
    .td_line_count    (td_line_count),
    .td_rd_valid      (td_rd_valid),
    .td_rd_class      (td_rd_class),
    .td_rd_half       (td_rd_half),
    .td_rd_data       (td_rd_data),
    .td_pop_valid     (td_pop_valid),
    .td_pop_class     (td_pop_class),
    .out_payload      (asm_payload),
    .out_seq          (asm_seq),
    .pipe_seq         (asm_pipe_seq),
    .out_headers      (asm_headers),
    .out_retry_req    (asm_retry_req)
  );

  // rolling CRC
  hll_tx_crc u_crc (
    .clk               (clk),
    .rst_n             (rst_n),
    .active            (active),
    .seed_clear        (peer_reset),
    .in_payload        (asm_payload),
    .in_seq            (asm_seq),
    .in_headers        (asm_headers),
    .in_retry_req      (asm_retry_req),
    .out_flit          (final_flit),
    .out_seq           (final_seq),
    .term_pending      (term_pending),
    .out_headers       (final_headers),
    .out_retry_req     (final_retry_req)
  );

  // Flits picked but not yet written to the retry buffer are lost at a peer reset too
  assign pipe_seq = 3'(asm_pipe_seq) + 3'(term_pending);

  // sequence numbers, retry buffer and replay
  hll_retry u_retry (
    .clk                (clk),
    .rst_n              (rst_n),
    .active             (active),
    .clear              (peer_reset),
    .rx_ack_valid       (rx_ack_valid),
    .rx_ack             (rx_ack),
    .rx_retry_req_valid (rx_retry_req_valid),
    .rx_retry_req_seq   (rx_retry_req_seq),
    .seq_issue          (seq_issue),
    .window_ok          (window_ok),
    .replay_busy        (replay_busy),
    .replay_start_due   (replay_start_due),
    .replay_first       (replay_first),
    .replay_end         (replay_end),
    .control_type       (control_type),
    .control_used       (control_used),
    .asm_retry_req      (asm_retry_req),
    .final_flit         (final_flit),
    .final_seq          (final_seq),
    .pipe_seq           (pipe_seq),
    .replay_valid       (replay_valid),
    .replay_flit        (replay_flit),
    .replay_miss        (replay_miss),
    .ev_replay          (ev_replay),
    .ev_lost_valid      (ev_lost_valid),
    .ev_lost_count      (ev_lost_count),
    .ev_proto           (retry_proto)
  );

  // Register the replay status, so that its synchronizer sees one flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_replay <= 1'b0;
    end else begin
      st_replay <= replay_busy;
    end
  end
  assign ev_proto = credit_proto | retry_proto;

  // output register and staging tokens
  hll_tx_out u_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .active        (active),
    .seen          (seen),
    .new_flit      (final_flit),
    .new_headers   (final_headers),
    .new_retry_req (final_retry_req),
    .replay_valid  (replay_valid),
    .replay_flit   (replay_flit),
    .replay_miss   (replay_miss),
    .tokens        (tokens),
    .ev_retry_sent (ev_retry_sent),
    .phy_tx_valid  (phy_tx_valid),
    .phy_tx_flit   (phy_tx_flit)
  );

endmodule
