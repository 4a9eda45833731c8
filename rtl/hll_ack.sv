// Link state, grants and control flits
module hll_ack
  import hll_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              flush_n,

  // from the receive path
  input  logic                              rx_init_valid,
  input  logic                              rx_init_seen,
  input  logic                              rx_good_other,
  input  logic                              rx_retry_send,
  input  logic [2:0]                        rx_hdr_accept_valid,
  input  logic [2:0][3:0]                   rx_hdr_accept_pool,
  input  logic                              rx_free_valid,
  input  logic [3:0]                        rx_free_pool,

  input  logic [NUM_POOLS-1:0][LIMIT_W-1:0] credit_limit,
  input  logic [9:0]                        retry_timeout,

  // control flit slots and credit returns taken by the packer
  input  logic                              replay_start_due,
  input  logic                              control_used,
  input  logic                              offer_take,

  output logic                              active,
  output logic                              seen,
  output logic                              peer_reset,
  output logic [2:0]                        control_type,
  output logic                              offer_valid,
  output logic                              offer_urgent,
  output logic [3:0]                        offer_pool,
  output logic [3:0]                        offer_count
);

  logic [9:0] quiet_count;
  logic quiet;
  logic init_valid;
  logic other_valid;
  logic peer_restart;
  logic retry_pending;
  logic [LIMIT_W-1:0] held [NUM_POOLS];
  logic flush_q_n;
  logic [LIMIT_W-1:0] granted [NUM_POOLS];
  logic [1:0] accepted [NUM_POOLS];
  logic [NUM_POOLS-1:0] freed;
  logic [LIMIT_W+1:0] used [NUM_POOLS];
  logic [3:0] room [NUM_POOLS];
  logic [NUM_POOLS-1:0] room_valid;
  logic [NUM_POOLS-1:0] room_urgent;
  logic [NUM_POOLS-1:0] peer_dry;
  logic vn_dry;
  logic [NUM_POOLS-1:0][3:0] room_packed;
  logic [NUM_POOLS-1:0] taken_last;
  logic [8:0] stay_offer;
  logic [8:0] moved_offer;
  logic [8:0] next_offer;
  logic next_urgent;
  logic [NUM_POOLS-1:0] next_onehot;
  logic [NUM_POOLS-1:0] offer_onehot;

  // Ignore received flits for RETRY_TIMEOUT clocks after the link reset,
  // because flits sent before the peer saw the reset are still arriving.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (quiet) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  assign quiet = quiet_count < retry_timeout;
  assign init_valid = rx_init_valid & ~quiet;
  assign other_valid = rx_good_other & ~quiet;

  // Run the link state machine
  assign peer_restart = active & init_valid & ~rx_init_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      seen <= 1'b0;
      peer_reset <= 1'b0;
    end else begin
      peer_reset <= peer_restart;
      if (!active) begin
        if (init_valid) begin
          seen <= 1'b1;
        end
        if ((init_valid && rx_init_seen) || (other_valid && seen)) begin
          active <= 1'b1;
        end
      end else if (peer_restart) begin
        active <= 1'b0;
        seen <= 1'b1;
      end
    end
  end

  // Choose the control flit for the next empty slot
  always_comb begin
    if (replay_start_due) begin
      control_type = TYPE_REPLAY_START;
    end else if (retry_pending) begin
      control_type = TYPE_RETRY_REQ;
    end else begin
      control_type = TYPE_NULL;
    end
  end

  // Hold a RETRY_REQ until an empty slot takes it
  always_ff @(posedge clk) begin
    if (!rst_n || peer_reset) begin
      retry_pending <= 1'b0;
    end else if (rx_retry_send) begin
      retry_pending <= 1'b1;
    end else if (control_used && control_type == TYPE_RETRY_REQ) begin
      retry_pending <= 1'b0;
    end
  end

  // Count accepted and freed headers per pool
  always_comb begin
    for (int p = 0; p < NUM_POOLS; p++) begin
      accepted[p] = '0;
      for (int i = 0; i < 3; i++) begin
        if (rx_hdr_accept_valid[i] && rx_hdr_accept_pool[i] == 4'(p)) begin
          accepted[p] = accepted[p] + 2'd1;
        end
      end
      freed[p] = rx_free_valid & (rx_free_pool == 4'(p));
    end
  end

  // Delay the flush to match the staging FIFO's write decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q_n <= 1'b0;
    end else begin
      flush_q_n <= flush_n;
    end
  end

  // Keep held and granted counts of the receiver
  // A header accepted in the clock after a flush ends was decided while the flush held the staging FIFO, so it was never written and is not held.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_POOLS; p++) begin
      if (!rst_n || !flush_n) begin
        held[p] <= '0;
      end else if (flush_q_n) begin
        held[p] <= held[p] + LIMIT_W'(accepted[p]) - LIMIT_W'(freed[p] && held[p] != '0);
      end else begin
        held[p] <= held[p] - LIMIT_W'(freed[p] && held[p] != '0);
      end
      if (!rst_n || peer_reset) begin
        granted[p] <= '0;
      end else if (offer_take && offer_pool == 4'(p)) begin
        granted[p] <= granted[p] - LIMIT_W'(accepted[p]) + LIMIT_W'(offer_count);
      end else if ({3'b000, accepted[p]} > granted[p]) begin
        granted[p] <= '0;
      end else begin
        granted[p] <= granted[p] - LIMIT_W'(accepted[p]);
      end
    end
  end

  // Register the free room of each pool, at most 15
  always_comb begin
    for (int p = 0; p < NUM_POOLS; p++) begin
      used[p] = (LIMIT_W + 2)'(held[p]) + (LIMIT_W + 2)'(granted[p]);
    end
  end

  // Find the pools that the peer can no longer send on
  // A VN pool at zero does not stop the peer while it holds VNA credits, and VNA at zero does not stop it while every VN pool has credits.
  always_comb begin
    vn_dry = 1'b0;
    for (int p = 0; p < POOL_VNA; p++) begin
      vn_dry = vn_dry | (granted[p] == '0);
    end
    for (int p = 0; p < POOL_VNA; p++) begin
      peer_dry[p] = (granted[p] == '0) & (granted[POOL_VNA] == '0);
    end
    peer_dry[POOL_VNA] = (granted[POOL_VNA] == '0) & vn_dry;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_POOLS; p++) begin
      if (!rst_n) begin
        room[p] <= '0;
        room_valid[p] <= 1'b0;
        room_urgent[p] <= 1'b0;
      end else if (used[p] >= (LIMIT_W + 2)'(credit_limit[p])) begin
        room[p] <= '0;
        room_valid[p] <= 1'b0;
        room_urgent[p] <= 1'b0;
      end else if ((LIMIT_W + 2)'(credit_limit[p]) - used[p] > (LIMIT_W + 2)'(15)) begin
        room[p] <= 4'd15;
        room_valid[p] <= 1'b1;
        room_urgent[p] <= peer_dry[p];
      end else begin
        room[p] <= 4'((LIMIT_W + 2)'(credit_limit[p]) - used[p]);
        room_valid[p] <= 1'b1;
        room_urgent[p] <= peer_dry[p];
      end
    end
  end

  // Offer the pool with the most room, taking the pools that the peer holds
  // no credit of first, because only those returns may be sent without a
  // header. A taken pool's room is stale for two clocks, so it is left out of
  // the offers made in those clocks. The offer for a take in this clock is
  // chosen late between two candidates.
  function automatic logic [8:0] best_offer(input logic [NUM_POOLS-1:0] urgent, input logic [NUM_POOLS-1:0] valid,
                                            input logic [NUM_POOLS-1:0][3:0] count);
    logic [15:0] request;
    logic [15:0][8:0] node;
    logic found;
    request = {3'b000, (|urgent) ? urgent : valid};
    for (int i = 0; i < 16; i++) begin
      node[i] = {request[i], 4'(i), (i < NUM_POOLS) ? count[i % NUM_POOLS] : 4'd0} & {9{request[i]}};
    end
    found = |request;
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        if (node[2 * i][8] && (!node[2 * i + 1][8] || node[2 * i][3:0] >= node[2 * i + 1][3:0])) begin
          node[i] = node[2 * i];
        end else begin
          node[i] = node[2 * i + 1];
        end
      end
    end
    return {found, node[0][7:0]};
  endfunction

  always_comb begin
    for (int p = 0; p < NUM_POOLS; p++) begin
      room_packed[p] = room[p];
    end
  end

  assign stay_offer = best_offer(room_urgent & ~taken_last, room_valid & ~taken_last, room_packed);
  assign moved_offer = best_offer(room_urgent & ~taken_last & ~offer_onehot, room_valid & ~taken_last & ~offer_onehot, room_packed);
  assign next_offer = offer_take ? moved_offer : stay_offer;
  assign next_urgent = |(room_urgent & ~taken_last & ~(offer_take ? offer_onehot : '0));

  always_comb begin
    for (int p = 0; p < NUM_POOLS; p++) begin
      next_onehot[p] = next_offer[7:4] == 4'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_urgent <= 1'b0;
      offer_pool <= '0;
      offer_count <= '0;
      offer_onehot <= '0;
      taken_last <= '0;
    end else begin
      offer_valid <= next_offer[8] & active & ~peer_reset;
      offer_urgent <= next_urgent;
      offer_pool <= next_offer[7:4];
      offer_count <= next_offer[3:0];
      offer_onehot <= next_onehot;
      taken_last <= offer_take ? offer_onehot : '0;
    end
  end

endmodule
