// Hobby-LL shared definitions
package hll_pkg;

  // flit and header sizes
  localparam int FLIT_W = 192;
  localparam int PAYLOAD_W = 176;
  localparam int HDR_W = 48;
  localparam int LINE_W = 512;
  localparam int BEAT_W = 256;
  localparam int CHUNK_W = 171;
  localparam int SEQ_W = 8;

  // message classes
  localparam int NUM_CLASSES = 6;
  localparam logic [2:0] CLASS_HOM = 3'd0;
  localparam logic [2:0] CLASS_SNP = 3'd1;
  localparam logic [2:0] CLASS_NDR = 3'd2;
  localparam logic [2:0] CLASS_DRS = 3'd3;
  localparam logic [2:0] CLASS_NCS = 3'd4;
  localparam logic [2:0] CLASS_NCB = 3'd5;

  // credit pools: VN0 per class, VN1 per class, then VNA
  localparam int NUM_POOLS = 13;
  localparam int POOL_VNA = 12;
  localparam int LIMIT_W = 5;
  localparam logic [LIMIT_W-1:0] LIMIT_VN_RESET = 5'd4;
  localparam logic [LIMIT_W-1:0] LIMIT_VNA_RESET = 5'd12;

  // header fields
  localparam int HDR_CLASS_HI = 47;
  localparam int HDR_CLASS_LO = 45;
  localparam int HDR_VN = 44;
  localparam int HDR_VNA = 43;

  // payload fields
  localparam int F_KIND = 175;
  localparam int F_POISON = 174;
  localparam int F_TYPE_HI = 174;
  localparam int F_TYPE_LO = 172;
  localparam int F_SV_HI = 171;
  localparam int F_SV_LO = 169;
  localparam int F_DC_HI = 168;
  localparam int F_DC_LO = 165;
  localparam int F_ACKV = 164;
  localparam int F_ACK_HI = 163;
  localparam int F_ACK_LO = 156;
  localparam int F_CRP_HI = 155;
  localparam int F_CRP_LO = 152;
  localparam int F_CRC_HI = 151;
  localparam int F_CRC_LO = 148;
  localparam int F_SLOT0_LO = 96;
  localparam int F_SLOT1_LO = 48;
  localparam int F_SLOT2_LO = 0;

  // header flit types
  localparam logic [2:0] TYPE_HDR = 3'd0;
  localparam logic [2:0] TYPE_NULL = 3'd1;
  localparam logic [2:0] TYPE_RETRY_REQ = 3'd2;
  localparam logic [2:0] TYPE_REPLAY_START = 3'd3;
  localparam logic [2:0] TYPE_INIT = 3'd4;

  // CRC seeds
  localparam logic [15:0] SEED_SEQ_INIT = 16'h0000;
  localparam logic [15:0] SEED_UNSEQ = 16'hFFFF;

  // queue regions
  localparam int RX_HDR_REGION = 21;
  localparam int TX_HDR_REGION = 10;
  localparam int RX_DATA_LINES = 32;
  localparam int TX_DATA_LINES = 16;
  localparam int RX_STAGE_DEPTH = 8;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_RETRY_TIMEOUT = 8'h03;
  localparam logic [7:0] REG_ERR_CRC = 8'h08;
  localparam logic [7:0] REG_ERR_RETRY = 8'h09;
  localparam logic [7:0] REG_ERR_REPLAY = 8'h0A;
  localparam logic [7:0] REG_ERR_LOST = 8'h0B;
  localparam logic [7:0] REG_ERR_POISON = 8'h0C;
  localparam logic [7:0] REG_ERR_PROTO = 8'h0D;
  localparam logic [7:0] REG_CREDIT_LIMIT = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h484C4C01;
  localparam logic [9:0] RETRY_TIMEOUT_RESET = 10'd128;

  // CRC-16 (0x1021) over a payload, shifted in from the top bit
  function automatic logic [15:0] crc16(input logic [15:0] seed, input logic [PAYLOAD_W-1:0] data);
    logic [15:0] crc;
    logic feedback;
    crc = seed;
    for (int i = PAYLOAD_W - 1; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  // Build the CRC-16 matrix over {seed, payload}, one row of taps per CRC bit
  function automatic logic [15:0][FLIT_W-1:0] crc16_taps();
    logic [15:0][FLIT_W-1:0] taps;
    logic [15:0] column;
    taps = '0;
    for (int j = 0; j < PAYLOAD_W; j++) begin
      column = crc16(16'h0000, PAYLOAD_W'(1) << j);
      for (int k = 0; k < 16; k++) begin
        taps[k][j] = column[k];
      end
    end
    for (int j = 0; j < 16; j++) begin
      column = crc16(16'(1) << j, '0);
      for (int k = 0; k < 16; k++) begin
        taps[k][PAYLOAD_W+j] = column[k];
      end
    end
    return taps;
  endfunction

  localparam logic [15:0][FLIT_W-1:0] CRC16_TAPS = crc16_taps();
  localparam logic [15:0] CRC16_UNSEQ_TERM = crc16(SEED_UNSEQ, '0);

  // Apply the matrix, so each CRC bit is a flat XOR tree; a zero seed or payload drops its half
  function automatic logic [15:0] crc16_update(input logic [15:0] seed, input logic [PAYLOAD_W-1:0] payload);
    logic [15:0] crc;
    for (int k = 0; k < 16; k++) begin
      crc[k] = ^({seed, payload} & CRC16_TAPS[k]);
    end
    return crc;
  endfunction

endpackage
