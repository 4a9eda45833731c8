// Receive front end
module hll_rx_front
  import hll_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   peer_reset,
  input  logic [9:0]             retry_timeout,

  // PHY receive
  input  logic                   phy_rx_valid,
  input  logic [FLIT_W-1:0]      phy_rx_flit,

  // input register to decode
  output logic                   in_valid,
  output logic [PAYLOAD_W-1:0]   in_payload,

  // decoded flit
  input  logic                   flit_valid,
  input  logic                   is_data,
  input  logic                   is_hdr,
  input  logic                   is_null,
  input  logic                   is_retry_req,
  input  logic                   is_replay_start,
  input  logic                   is_init,
  input  logic                   is_reserved,
  input  logic                   ack_valid,
  input  logic [SEQ_W-1:0]       ack,
  input  logic                   cr_valid,
  input  logic [3:0]             cr_pool,
  input  logic [3:0]             cr_count,
  input  logic [15:0]            control,
  input  logic [2:0]             slot_valid,
  input  logic [2:0][3:0]        slot_pool,
  input  logic [1:0]             header_count,
  input  logic                   data_unannounced,
  input  logic                   data_overlap,
  input  logic [1:0]             stage_room,

  // decision on the decoded flit
  output logic                   accept,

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
  output logic [2:0]             rx_hdr_accept_valid,
  output logic [2:0][3:0]        rx_hdr_accept_pool,
  output logic                   rx_retry_wait,
  output logic                   ev_crc_err
);

  // input register, nothing ahead of it
  logic [FLIT_W-1:0] in_flit;
  logic [15:0] in_crc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_flit <= '0;
    end
    else begin
      in_valid <= phy_rx_valid;
      in_flit <= phy_rx_flit;
    end
  end

  assign in_payload = in_flit[PAYLOAD_W-1:0];
  assign in_crc = in_flit[FLIT_W-1:PAYLOAD_W];

  // CRC stage one: data term, and the seed term of the received CRC
  logic [15:0] data_term;
  logic [15:0] crc_seed_term;

  assign data_term = crc16_update('0, in_payload);
  assign crc_seed_term = crc16_update(in_crc, '0);

  // The flit is good when the received CRC xor its data term equals the seed term
  logic [15:0] crc_target;
  logic [15:0] next_seed_term;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_target <= '0;
      next_seed_term <= '0;
    end
    else begin
      crc_target <= in_crc ^ data_term;
      next_seed_term <= crc_seed_term;
    end
  end

  // Hold the seed term of the rolling seed instead of the seed, so the loop is a compare and a load
  logic [15:0] seed_term;
  logic seq_crc_good;
  logic unseq_crc_good;

  assign seq_crc_good = crc_target == seed_term;
  assign unseq_crc_good = crc_target == CRC16_UNSEQ_TERM;

  // receive state
  logic quiet;
  logic seen;
  logic [9:0] wait_clocks;
  logic window_valid;
  logic [SEQ_W-1:0] window_end;

  // staging FIFO room
  logic headers_fit;

  assign headers_fit = header_count <= stage_room;

  // classify the flit
  logic sequenced;
  logic checked;
  logic listening;
  logic replay_match;
  logic seq_good;
  logic unseq_good;
  logic unseq_used;
  logic error;
  logic enter_wait;
  logic leave_wait;
  logic retry_due;

  assign sequenced = is_data || is_hdr;
  assign checked = flit_valid && !quiet;
  assign listening = checked && seen;
  assign replay_match = control[SEQ_W-1:0] == rx_expected;
  assign seq_good = seq_crc_good && !(is_data && data_unannounced) && !(is_hdr && (data_overlap || !headers_fit));
  assign unseq_good = unseq_crc_good && !is_reserved;

  // Only INIT flits are taken while seen is clear
  assign unseq_used = checked && !sequenced && unseq_good && (seen || is_init) && !(is_replay_start && !replay_match);
  assign accept = listening && !rx_retry_wait && sequenced && seq_good;

  // In RETRY_WAIT sequenced flits go unchecked and a bad flit is only counted
  always_comb begin
    if (!listening) begin
      error = 1'b0;
    end
    else if (rx_retry_wait) begin
      error = !sequenced && !unseq_good;
    end
    else if (sequenced) begin
      error = !seq_good;
    end
    else begin
      error = !unseq_good || (is_replay_start && !replay_match);
    end
  end

  assign enter_wait = error && !rx_retry_wait;
  assign leave_wait = rx_retry_wait && unseq_used && is_replay_start;
  assign retry_due = rx_retry_wait && !leave_wait && (wait_clocks >= retry_timeout);

  // sequence, seed and state
  always_ff @(posedge clk) begin
    if (!rst_n || peer_reset) begin
      rx_expected <= '0;
      seed_term <= '0;
      rx_retry_wait <= 1'b0;
    end
    else begin
      if (accept) begin
        rx_expected <= rx_expected + 1'b1;
        seed_term <= next_seed_term;
      end
      if (enter_wait) begin
        rx_retry_wait <= 1'b1;
      end
      else if (leave_wait) begin
        rx_retry_wait <= 1'b0;
      end
    end
  end

  // The window opens at S, which is the expected number, and closes when the expected number reaches E
  always_ff @(posedge clk) begin
    if (!rst_n || peer_reset) begin
      window_valid <= 1'b0;
      window_end <= '0;
    end
    else if (unseq_used && is_replay_start) begin
      window_valid <= control[7:0] != control[15:8];
      window_end <= control[15:8];
    end
    else if (accept && (rx_expected + 1'b1 == window_end)) begin
      window_valid <= 1'b0;
    end
  end

  // After a link reset every flit is ignored for RETRY_TIMEOUT clocks, then seen waits for an INIT flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 1'b1;
      seen <= 1'b0;
    end
    else begin
      if (quiet && ({1'b0, wait_clocks} + 11'd1 >= {1'b0, retry_timeout})) begin
        quiet <= 1'b0;
      end
      if (unseq_used && is_init) begin
        seen <= 1'b1;
      end
    end
  end

  // quiet time and retry timeout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_clocks <= '0;
      rx_retry_send <= 1'b0;
    end
    else if (peer_reset) begin
      wait_clocks <= '0;
      rx_retry_send <= 1'b0;
    end
    else begin
      rx_retry_send <= enter_wait || retry_due;
      if (quiet) begin
        wait_clocks <= wait_clocks + 1'b1;
      end
      else if (enter_wait || retry_due) begin
        wait_clocks <= 10'd1;
      end
      else if (rx_retry_wait && (wait_clocks != '1)) begin
        wait_clocks <= wait_clocks + 1'b1;
      end
    end
  end

  // outputs to the transmit path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ack_valid <= 1'b0;
      rx_ack <= '0;
      rx_cr_valid <= 1'b0;
      rx_cr_pool <= '0;
      rx_cr_count <= '0;
      rx_retry_req_valid <= 1'b0;
      rx_retry_req_seq <= '0;
      rx_init_valid <= 1'b0;
      rx_init_seen <= 1'b0;
      rx_good_other <= 1'b0;
      rx_hdr_accept_valid <= '0;
      rx_hdr_accept_pool <= '0;
      ev_crc_err <= 1'b0;
    end
    else begin
      // Drop the acknowledges of replayed flits, they are older than the peer's state
      rx_ack_valid <= ack_valid && ((accept && is_hdr && !window_valid) || (unseq_used && (is_null || is_retry_req || is_replay_start)));
      rx_ack <= ack;
      rx_cr_valid <= accept && cr_valid;
      rx_cr_pool <= cr_pool;
      rx_cr_count <= cr_count;
      rx_retry_req_valid <= unseq_used && is_retry_req;
      rx_retry_req_seq <= control[SEQ_W-1:0];
      rx_init_valid <= unseq_used && is_init;
      rx_init_seen <= control[0];
      rx_good_other <= accept || (unseq_used && !is_init);
      rx_hdr_accept_valid <= (accept && is_hdr) ? slot_valid : 3'b000;
      rx_hdr_accept_pool <= slot_pool;
      ev_crc_err <= error;
    end
  end

endmodule
