// Transmit output register
module hll_tx_out
  import hll_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 active,
  input  logic                 seen,

  // new flit from the final CRC stage
  input  logic [FLIT_W-1:0]    new_flit,
  input  logic [1:0]           new_headers,
  input  logic                 new_retry_req,

  // replay read arriving from the retry buffer
  input  logic                 replay_valid,
  input  logic [FLIT_W-1:0]    replay_flit,
  output logic                 replay_miss,

  // staging tokens
  output logic [3:0]           tokens,

  output logic                 ev_retry_sent,
  output logic                 phy_tx_valid,
  output logic [FLIT_W-1:0]    phy_tx_flit
);

  localparam logic [PAYLOAD_W-1:0] INIT_PAYLOAD = {1'b1, TYPE_INIT, 172'd0};
  localparam logic [PAYLOAD_W-1:0] INIT_SEEN_PAYLOAD = {1'b1, TYPE_INIT, 171'd0, 1'b1};
  localparam logic [FLIT_W-1:0] INIT_FLIT = {crc16(SEED_UNSEQ, INIT_PAYLOAD), INIT_PAYLOAD};
  localparam logic [FLIT_W-1:0] INIT_SEEN_FLIT = {crc16(SEED_UNSEQ, INIT_SEEN_PAYLOAD), INIT_SEEN_PAYLOAD};

  logic [3:0] drained;
  logic [3:0][3:0] token_option;
  logic [3:0][2:0] room_option;
  logic [2:0] room;
  logic replay_is_hdr;
  logic [2:0] replay_slots;
  logic replay_fits;
  logic [2:0] headers;
  logic [1:0] header_count;
  logic [FLIT_W-1:0] next_flit;
  logic replay_take;
  logic valid_q;

  // Slots fill from slot 0, so slot_valid is already a count in thermometer form
  assign replay_is_hdr = replay_flit[F_KIND] & (replay_flit[F_TYPE_HI:F_TYPE_LO] == TYPE_HDR);
  assign replay_slots = replay_is_hdr ? replay_flit[F_SV_HI:F_SV_LO] : 3'b000;
  assign replay_fits = (~replay_slots[2] | room[0]) & (~replay_slots[1] | room[1]) & (~replay_slots[0] | room[2]);

  assign replay_take = active & replay_valid & replay_fits;
  assign replay_miss = replay_valid & ~replay_take;

  // Select the flit and its headers, counted in thermometer form
  always_comb begin
    if (!active) begin
      next_flit = seen ? INIT_SEEN_FLIT : INIT_FLIT;
      headers = '0;
    end else if (replay_take) begin
      next_flit = replay_flit;
      headers = replay_slots;
    end else begin
      next_flit = new_flit;
      headers = {new_headers != 2'd0, new_headers[1], new_headers == 2'd3};
    end
  end

  // Model the receiver's staging FIFO
  assign drained = (tokens == 4'd0) ? 4'd0 : tokens - 4'd1;

  // Prepare the count and room for each header count, then select late
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      token_option[h] = drained + 4'(h);
      room_option[h][0] = drained + 4'(h) <= 4'd8;
      room_option[h][1] = drained + 4'(h) <= 4'd7;
      room_option[h][2] = drained + 4'(h) <= 4'd6;
    end
  end

  assign header_count = headers[0] ? 2'd3 : headers[1] ? 2'd2 : headers[2] ? 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= '0;
      room <= 3'b111;
    end else begin
      tokens <= token_option[header_count];
      room <= room_option[header_count];
    end
  end

  // Drive the PHY from flops, with the valid dropped as soon as the reset asserts
  assign phy_tx_valid = valid_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      phy_tx_flit <= '0;
      ev_retry_sent <= 1'b0;
    end else begin
      valid_q <= 1'b1;
      phy_tx_flit <= next_flit;
      ev_retry_sent <= active & ~replay_take & new_retry_req;
    end
  end

endmodule
