// Hobby-LL testbench definitions
package hll_tb_pkg;

  typedef logic [191:0] flit_t;
  typedef logic [175:0] payload_t;
  typedef logic [47:0] header_t;
  typedef logic [511:0] line_t;
  typedef logic [170:0] chunk_t;

  localparam int CLASSES = 6;

  // Arrays of queues are sized to a power of two, because Verilator 5.046 drops push_back
  // on a variable index into an array of queues of any other size.
  localparam int QUEUE_SLOTS = 8;
  localparam int POOLS = 13;
  localparam int VNA = 12;
  localparam int STAGING = 8;
  localparam int WINDOW = 255;

  // flit types
  localparam logic [2:0] TYPE_HDR = 3'd0;
  localparam logic [2:0] TYPE_NULL = 3'd1;
  localparam logic [2:0] TYPE_RETRY_REQ = 3'd2;
  localparam logic [2:0] TYPE_REPLAY_START = 3'd3;
  localparam logic [2:0] TYPE_INIT = 3'd4;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_RETRY_TIMEOUT = 8'h03;
  localparam logic [7:0] ADDR_ERR_CRC = 8'h08;
  localparam logic [7:0] ADDR_ERR_RETRY = 8'h09;
  localparam logic [7:0] ADDR_ERR_REPLAY = 8'h0A;
  localparam logic [7:0] ADDR_ERR_LOST = 8'h0B;
  localparam logic [7:0] ADDR_ERR_POISON = 8'h0C;
  localparam logic [7:0] ADDR_ERR_PROTO = 8'h0D;
  localparam logic [7:0] ADDR_CREDIT_LIMIT = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h484C4C01;

  // error count of every checker
  int errors = 0;
  int error_limit = 10;

  function automatic void fail(string message);
    errors++;
    $display("[%t] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  // CRC-16, polynomial 0x1021, from payload bit 175 down
  function automatic logic [15:0] crc16(logic [15:0] seed, payload_t data);
    logic [15:0] crc;
    logic feedback;
    crc = seed;
    for (int i = 175; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic flit_t seal(logic [15:0] seed, payload_t payload);
    return {crc16(seed, payload), payload};
  endfunction

  function automatic bit carries_line(int cls);
    return cls == 3 || cls == 5;
  endfunction

  function automatic int header_class(header_t header);
    return int'(header[47:45]);
  endfunction

  function automatic int header_pool(header_t header);
    if (header[43]) return VNA;
    return (header[44] ? CLASSES : 0) + int'(header[47:45]);
  endfunction

  function automatic string class_name(int cls);
    case (cls)
      0: return "HOM";
      1: return "SNP";
      2: return "NDR";
      3: return "DRS";
      4: return "NCS";
      5: return "NCB";
      default: return "BAD";
    endcase
  endfunction

  // flit fields
  function automatic bit is_sequenced(payload_t payload);
    return !payload[175] || payload[174:172] == TYPE_HDR;
  endfunction

  function automatic int slot_count(payload_t payload);
    if (!payload[175] || payload[174:172] != TYPE_HDR) return 0;
    return int'(payload[171]) + int'(payload[170]) + int'(payload[169]);
  endfunction

  function automatic int line_count(payload_t payload);
    int count = 0;
    for (int i = 0; i < slot_count(payload); i++)
      if (carries_line(int'(payload[143 - 48 * i -: 3]))) count++;
    return count;
  endfunction

  function automatic bit is_payload_flit(payload_t payload);
    return !payload[175] || slot_count(payload) > 0;
  endfunction

  function automatic header_t slot_header(payload_t payload, int slot);
    case (slot)
      0: return payload[143:96];
      1: return payload[95:48];
      default: return payload[47:0];
    endcase
  endfunction

  // flit builders
  function automatic payload_t control_payload(logic [2:0] kind, bit ack_valid, logic [7:0] ack,
                                               logic [47:0] slot2);
    payload_t payload = '0;
    payload[175] = 1'b1;
    payload[174:172] = kind;
    payload[164] = ack_valid;
    payload[163:156] = ack;
    payload[47:0] = slot2;
    return payload;
  endfunction

  function automatic payload_t header_payload(header_t slots[3], int count, logic [7:0] ack,
                                              int credit_pool, int credit_count);
    payload_t payload = '0;
    int lines = 0;
    payload[175] = 1'b1;
    payload[174:172] = TYPE_HDR;
    for (int i = 0; i < count; i++) begin
      payload[171 - i] = 1'b1;
      if (carries_line(header_class(slots[i]))) lines++;
    end
    payload[168:165] = 4'(3 * lines);
    payload[164] = 1'b1;
    payload[163:156] = ack;
    payload[155:152] = 4'(credit_pool);
    payload[151:148] = 4'(credit_count);
    if (count > 0) payload[143:96] = slots[0];
    if (count > 1) payload[95:48] = slots[1];
    if (count > 2) payload[47:0] = slots[2];
    return payload;
  endfunction

  function automatic chunk_t line_chunk(line_t line, int index);
    case (index)
      0: return line[170:0];
      1: return line[341:171];
      default: return {1'b0, line[511:342]};
    endcase
  endfunction

  function automatic payload_t data_payload(bit poison, chunk_t chunk);
    payload_t payload = '0;
    payload[174] = poison;
    payload[170:0] = chunk;
    return payload;
  endfunction

  // random values
  function automatic line_t random_line();
    line_t line;
    for (int i = 0; i < 16; i++) line[32*i +: 32] = $urandom;
    return line;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++) beat[32*i +: 32] = $urandom;
    return beat;
  endfunction

  function automatic int pick_weighted(int weights[6]);
    int total = 0;
    int roll;
    foreach (weights[i]) total += weights[i];
    roll = $urandom_range(total - 1);
    foreach (weights[i]) begin
      if (roll < weights[i]) return i;
      roll -= weights[i];
    end
    return 0;
  endfunction

endpackage
