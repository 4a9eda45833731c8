// Receive flit decode
module hll_rx_decode
  import hll_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush_n,
  input  logic                   peer_reset,

  // flit from the input register
  input  logic                   in_valid,
  input  logic [PAYLOAD_W-1:0]   in_payload,

  // decision on the decoded flit
  input  logic                   accept,

  // decoded flit
  output logic                   flit_valid,
  output logic                   is_data,
  output logic                   is_hdr,
  output logic                   is_null,
  output logic                   is_retry_req,
  output logic                   is_replay_start,
  output logic                   is_init,
  output logic                   is_reserved,
  output logic                   ack_valid,
  output logic [SEQ_W-1:0]       ack,
  output logic                   cr_valid,
  output logic [3:0]             cr_pool,
  output logic [3:0]             cr_count,
  output logic [15:0]            control,
  output logic [2:0]             slot_valid,
  output logic [2:0][3:0]        slot_pool,
  output logic [1:0]             header_count,
  output logic [2:0][HDR_W-1:0]  headers,
  output logic [CHUNK_W-1:0]     chunk,
  output logic                   poison,

  // lines still owed
  output logic [2:0]             owed,
  output logic [1:0]             line_class,
  output logic [1:0]             line_keep,
  output logic                   data_unannounced,
  output logic                   data_overlap
);

  // flit kind
  logic kind_hdr;
  logic [2:0] flit_type;
  logic type_hdr;
  logic [2:0] slot_valid_in;

  assign kind_hdr = in_payload[F_KIND];
  assign flit_type = in_payload[F_TYPE_HI:F_TYPE_LO];
  assign type_hdr = kind_hdr && (flit_type == TYPE_HDR);

  // Index slot_valid by slot number, the field has slot 0 in its top bit
  assign slot_valid_in[0] = type_hdr && in_payload[F_SV_HI];
  assign slot_valid_in[1] = type_hdr && in_payload[F_SV_HI - 1];
  assign slot_valid_in[2] = type_hdr && in_payload[F_SV_LO];

  // slot headers and their pools
  logic [2:0][HDR_W-1:0] slot_header_in;
  logic [2:0][3:0] slot_pool_in;
  logic [2:0] slot_line;
  logic [2:0] slot_ncb;

  assign slot_header_in[0] = in_payload[F_SLOT0_LO +: HDR_W];
  assign slot_header_in[1] = in_payload[F_SLOT1_LO +: HDR_W];
  assign slot_header_in[2] = in_payload[F_SLOT2_LO +: HDR_W];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      logic [2:0] header_class;
      header_class = slot_header_in[s][HDR_CLASS_HI:HDR_CLASS_LO];
      if (slot_header_in[s][HDR_VNA]) begin
        slot_pool_in[s] = 4'(POOL_VNA);
      end
      else if (slot_header_in[s][HDR_VN]) begin
        slot_pool_in[s] = 4'(header_class) + 4'(NUM_CLASSES);
      end
      else begin
        slot_pool_in[s] = 4'(header_class);
      end
      slot_ncb[s] = header_class == CLASS_NCB;
      slot_line[s] = slot_valid_in[s] && (header_class == CLASS_DRS || slot_ncb[s]);
    end
  end

  // announced lines in slot order
  logic [1:0] header_count_in;
  logic [1:0] line_count_in;
  logic [1:0] line_class_in;

  assign header_count_in = 2'(slot_valid_in[0]) + 2'(slot_valid_in[1]) + 2'(slot_valid_in[2]);
  assign line_count_in = 2'(slot_line[0]) + 2'(slot_line[1]) + 2'(slot_line[2]);

  always_comb begin
    if (slot_line[0]) begin
      line_class_in[0] = slot_ncb[0];
    end
    else if (slot_line[1]) begin
      line_class_in[0] = slot_ncb[1];
    end
    else begin
      line_class_in[0] = slot_ncb[2];
    end
    if (slot_line[0] && slot_line[1]) begin
      line_class_in[1] = slot_ncb[1];
    end
    else begin
      line_class_in[1] = slot_ncb[2];
    end
  end

  // stage register
  logic [PAYLOAD_W-1:0] payload;
  logic announces_data;
  logic [1:0] line_count;
  logic [1:0] new_line_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
      payload <= '0;
      is_data <= 1'b0;
      is_hdr <= 1'b0;
      is_null <= 1'b0;
      is_retry_req <= 1'b0;
      is_replay_start <= 1'b0;
      is_init <= 1'b0;
      is_reserved <= 1'b0;
      slot_valid <= '0;
      slot_pool <= '0;
      header_count <= '0;
      line_count <= '0;
      new_line_class <= '0;
    end
    else begin
      flit_valid <= in_valid;
      payload <= in_payload;
      is_data <= !kind_hdr;
      is_hdr <= type_hdr;
      is_null <= kind_hdr && (flit_type == TYPE_NULL);
      is_retry_req <= kind_hdr && (flit_type == TYPE_RETRY_REQ);
      is_replay_start <= kind_hdr && (flit_type == TYPE_REPLAY_START);
      is_init <= kind_hdr && (flit_type == TYPE_INIT);
      is_reserved <= kind_hdr && (flit_type > TYPE_INIT);
      slot_valid <= slot_valid_in;
      slot_pool <= slot_pool_in;
      header_count <= header_count_in;
      line_count <= line_count_in;
      new_line_class <= line_class_in;
    end
  end

  // header flit fields
  assign ack_valid = payload[F_ACKV];
  assign ack = payload[F_ACK_HI:F_ACK_LO];
  assign cr_pool = payload[F_CRP_HI:F_CRP_LO];
  assign cr_count = payload[F_CRC_HI:F_CRC_LO];
  assign cr_valid = is_hdr && (cr_count != 4'd0);
  assign control = payload[F_SLOT2_LO +: 16];
  assign announces_data = line_count != 2'd0;

  // data flit fields
  assign chunk = payload[CHUNK_W-1:0];
  assign poison = payload[F_POISON];

  // pack valid slots from slot 0
  logic [2:0][HDR_W-1:0] slot_header;

  assign slot_header[0] = payload[F_SLOT0_LO +: HDR_W];
  assign slot_header[1] = payload[F_SLOT1_LO +: HDR_W];
  assign slot_header[2] = payload[F_SLOT2_LO +: HDR_W];

  always_comb begin
    headers[2] = slot_header[2];
    if (slot_valid[0] && slot_valid[1]) begin
      headers[1] = slot_header[1];
    end
    else begin
      headers[1] = slot_header[2];
    end
    if (slot_valid[0]) begin
      headers[0] = slot_header[0];
    end
    else if (slot_valid[1]) begin
      headers[0] = slot_header[1];
    end
    else begin
      headers[0] = slot_header[2];
    end
  end

  // data rules against the lines still owed
  assign data_unannounced = is_data && (owed == 3'd0);
  assign data_overlap = is_hdr && announces_data && (owed != 3'd0);

  // track owed data flits
  logic [2:0] owed_next;
  logic [1:0] line_class_next;
  logic [1:0] line_keep_next;

  always_comb begin
    owed_next = owed;
    line_class_next = line_class;
    line_keep_next = line_keep;
    if (accept && is_data) begin
      owed_next = owed - 3'd1;
      if (owed == 3'd4) begin
        line_class_next[0] = line_class[1];
        line_keep_next[0] = line_keep[1];
      end
    end
    if (accept && is_hdr && announces_data) begin
      owed_next = {line_count, 1'b0} + {1'b0, line_count};
      line_class_next = new_line_class;
      line_keep_next = 2'b11;
    end

    // Drop the rest of every owed line on a flush, its header is flushed too
    if (!flush_n) begin
      line_keep_next = 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      line_class <= '0;
      line_keep <= '0;
    end
    else if (peer_reset) begin
      owed <= '0;
      line_class <= '0;
      line_keep <= '0;
    end
    else begin
      owed <= owed_next;
      line_class <= line_class_next;
      line_keep <= line_keep_next;
    end
  end

endmodule
