// Transmit CRC generation
module hll_tx_crc
  import hll_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 active,
  input  logic                 seed_clear,

  // assembled flit
  input  logic [PAYLOAD_W-1:0] in_payload,
  input  logic                 in_seq,
  input  logic [1:0]           in_headers,
  input  logic                 in_retry_req,

  // final stage
  output logic [FLIT_W-1:0]    out_flit,
  output logic                 out_seq,
  output logic                 term_pending,
  output logic [1:0]           out_headers,
  output logic                 out_retry_req
);

  logic [15:0] data_term;
  logic [PAYLOAD_W-1:0] term_payload;
  logic [15:0] term_crc;
  logic term_seq;
  logic [1:0] term_headers;
  logic term_retry_req;
  logic [15:0] seed;
  logic [15:0] seed_term;
  logic [15:0] crc;

  // Compute the data term with a zero seed
  assign data_term = crc16_update('0, in_payload);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_payload <= '0;
      term_crc <= '0;
      term_seq <= 1'b0;
      term_headers <= '0;
      term_retry_req <= 1'b0;
    end else begin
      term_payload <= in_payload;
      term_crc <= data_term;
      term_seq <= in_seq & active;
      term_headers <= in_headers;
      term_retry_req <= in_retry_req;
    end
  end

  // Add the seed term, the seed shifted through an all-zero payload
  assign seed_term = term_seq ? crc16_update(seed, '0) : CRC16_UNSEQ_TERM;
  assign crc = term_crc ^ seed_term;

  assign out_flit = {crc, term_payload};
  assign out_seq = term_seq & active;
  assign term_pending = term_seq;
  assign out_headers = term_headers;
  assign out_retry_req = term_retry_req;

  // Roll the seed over sequenced flits
  always_ff @(posedge clk) begin
    if (!rst_n || seed_clear) begin
      seed <= SEED_SEQ_INIT;
    end else if (out_seq) begin
      seed <= crc;
    end
  end

endmodule
