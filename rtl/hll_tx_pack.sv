// Transmit pick and flit assembly
module hll_tx_pack
  import hll_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              flush_n,
  input  logic                              active,

  // staged heads
  input  logic [NUM_CLASSES-1:0]            head_valid,
  input  logic [NUM_CLASSES-1:0]            head_vn,
  output logic [NUM_CLASSES-1:0]            head_pop,
  input  logic [NUM_CLASSES-1:0][HDR_W-1:0] head_popped,

  // credits, the VNA debit in thermometer form
  input  logic [2*NUM_CLASSES-1:0]          vn_ok,
  input  logic [2:0]                        vna_ok,
  output logic [2*NUM_CLASSES-1:0]          debit_vn,
  output logic [2:0]                        debit_vna,

  // window and replay
  input  logic                              window_ok,
  input  logic                              replay_busy,
  output logic                              seq_issue,
  input  logic [SEQ_W-1:0]                  replay_first,
  input  logic [SEQ_W-1:0]                  replay_end,
  input  logic                              retry_bubble,

  // credit return
  input  logic                              offer_valid,
  input  logic                              offer_urgent,
  input  logic [3:0]                        offer_pool,
  input  logic [3:0]                        offer_count,
  output logic                              offer_take,

  // control flits and acknowledge
  input  logic [2:0]                        control_type,
  output logic                              control_used,
  input  logic [SEQ_W-1:0]                  ack,

  // staging tokens at the output register
  input  logic [3:0]                        tokens,

  // transmit data queue
  input  logic [1:0][5:0]                   td_line_count,
  output logic                              td_rd_valid,
  output logic                              td_rd_class,
  output logic                              td_rd_half,
  input  logic [BEAT_W-1:0]                 td_rd_data,
  output logic                              td_pop_valid,
  output logic                              td_pop_class,

  // assembled flit
  output logic [PAYLOAD_W-1:0]              out_payload,
  output logic                              out_seq,
  output logic [1:0]                        pipe_seq,
  output logic [1:0]                        out_headers,
  output logic                              out_retry_req
);

  localparam logic [NUM_CLASSES-1:0] DATA_CLASSES = 6'b101000;

  // Count the set bits of a class vector up to three, in thermometer form
  function automatic logic [2:0] at_least(input logic [NUM_CLASSES-1:0] v);
    logic [2:0] result;
    result = '0;
    for (int i = 0; i < NUM_CLASSES; i++) begin
      result[0] = result[0] | v[i];
      for (int j = i + 1; j < NUM_CLASSES; j++) begin
        result[1] = result[1] | (v[i] & v[j]);
        for (int k = j + 1; k < NUM_CLASSES; k++) begin
          result[2] = result[2] | (v[i] & v[j] & v[k]);
        end
      end
    end
    return result;
  endfunction

  // pick state
  logic [NUM_CLASSES-1:0] first;
  logic [NUM_CLASSES-1:0] first_next;
  logic [NUM_CLASSES-1:0][NUM_CLASSES-1:0] precedes;
  logic [1:0] message_valid;
  logic [1:0] message_class;
  logic [1:0] chunk;
  logic prev_data;
  logic abandon;
  logic [1:0] line_present;
  logic discard_pending;
  logic [3:0] token_plan;
  logic [2:0] room;
  logic [3:0] plan_drained;
  logic [3:0][3:0] plan_option;
  logic [3:0][2:0] room_option;

  // pick terms
  logic owed;
  logic seq_ok;
  logic hdr_ok;
  logic data_ok;
  logic [NUM_CLASSES-1:0] own;
  logic [NUM_CLASSES-1:0] base;
  logic [NUM_CLASSES-1:0] own_ready;
  logic [NUM_CLASSES-1:0] vna_wanted;
  logic [2:0] vna_before [NUM_CLASSES];
  logic [2:0] own_before [NUM_CLASSES];
  logic [2:0] vna_taken [NUM_CLASSES];
  logic [NUM_CLASSES-1:0] vna_left;
  logic [NUM_CLASSES-1:0] eligible;
  logic [2:0] picks_before [NUM_CLASSES];
  logic [NUM_CLASSES-1:0] fits;
  logic [NUM_CLASSES-1:0] pick;
  logic [NUM_CLASSES-1:0] vna_used;
  logic [2:0][NUM_CLASSES-1:0] slot_select;
  logic [2:0] headers;
  logic hdr_slot;
  logic data_slot;
  logic [1:0] data_pick;
  logic ncb_first;
  logic [1:0] header_count;

  // line-present tracking
  logic [1:0][5:0] line_count_q;
  logic [5:0] claimed [2];
  logic [1:0] pop_class_hit;
  logic [1:0] pop_last;
  logic [1:0] pop_older;
  logic [7:0] unclaimed [2];

  // select stage
  logic select_hdr;
  logic select_data;
  logic [2:0][NUM_CLASSES-1:0] select_slot;
  logic [NUM_CLASSES-1:0] select_vna;
  logic [1:0] select_data_count;
  logic select_return;
  logic [3:0] select_pool;
  logic [3:0] select_count;
  logic select_class;
  logic [1:0] select_chunk;
  logic select_poison;
  logic [1:0] select_headers;
  logic [2:0][HDR_W-1:0] slot_header;
  logic line_read;
  logic line_pop;
  logic discard_pop;
  logic discard_class;

  // assemble stage
  logic asm_hdr;
  logic asm_data;
  logic [2:0][HDR_W-1:0] asm_slot;
  logic [2:0] asm_slot_valid;
  logic [3:0] asm_data_count;
  logic asm_return;
  logic [3:0] asm_pool;
  logic [3:0] asm_count;
  logic [1:0] asm_chunk;
  logic asm_poison;
  logic [1:0] asm_headers;
  logic [84:0] line_low;
  logic [169:0] line_high;
  logic poison;
  logic [CHUNK_W-1:0] chunk_data;
  logic [15:0] control_field;
  logic [PAYLOAD_W-1:0] payload;

  // ---------------------------------------------------------------- pick

  // Gate the pick by link state, window, replay and the data message
  assign owed = message_valid[0];
  assign seq_ok = active & ~replay_busy & window_ok & ~retry_bubble;
  assign hdr_ok = seq_ok & flush_n & (~owed | prev_data);
  assign data_ok = ~owed & ~discard_pending;

  // Split heads into own-pool and VNA candidates. The common gate hdr_ok is
  // applied at the pick itself to keep it out of the counting logic.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      own[c] = head_vn[c] ? vn_ok[NUM_CLASSES + c] : vn_ok[c];
      base[c] = head_valid[c];
      if (DATA_CLASSES[c]) begin
        base[c] = base[c] & data_ok & line_present[c == 5];
      end
      own_ready[c] = base[c] & own[c];
      vna_wanted[c] = base[c] & ~own[c];
    end
  end

  // Count own-pool and VNA candidates ahead of each class in parallel. The
  // first V of the VNA candidates are eligible, V being the VNA credit count.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      own_before[c] = at_least(own_ready & precedes[c]);
      vna_before[c] = at_least(vna_wanted & precedes[c]);
      vna_left[c] = (~vna_before[c][0] & vna_ok[0]) | (~vna_before[c][1] & vna_ok[1]) | (~vna_before[c][2] & vna_ok[2]);
      eligible[c] = own_ready[c] | (vna_wanted[c] & vna_left[c]);
      vna_taken[c] = vna_before[c] & vna_ok;
      picks_before[c][0] = own_before[c][0] | vna_taken[c][0];
      picks_before[c][1] = own_before[c][1] | (own_before[c][0] & vna_taken[c][0]) | vna_taken[c][1];
      picks_before[c][2] = own_before[c][2] | (own_before[c][1] & vna_taken[c][0]) | (own_before[c][0] & vna_taken[c][1]) | vna_taken[c][2];
    end
  end

  // Take eligible heads in rotating order while the tokens leave room
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      fits[c] = (~picks_before[c][0] & room[0]) | (~picks_before[c][1] & room[1]) | (~picks_before[c][2] & room[2]);
      pick[c] = eligible[c] & fits[c] & hdr_ok;
      vna_used[c] = pick[c] & vna_wanted[c];
      slot_select[0][c] = pick[c] & ~picks_before[c][0];
      slot_select[1][c] = pick[c] & picks_before[c][0] & ~picks_before[c][1];
      slot_select[2][c] = pick[c] & picks_before[c][1];
    end
  end

  // Debit the own pool, or VNA as a count in thermometer form
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      debit_vn[c] = pick[c] & own[c] & ~head_vn[c];
      debit_vn[NUM_CLASSES + c] = pick[c] & own[c] & head_vn[c];
    end
    debit_vna = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      debit_vna[0] = debit_vna[0] | (vna_used[c] & ~vna_before[c][0]);
      debit_vna[1] = debit_vna[1] | (vna_used[c] & vna_before[c][0] & ~vna_before[c][1]);
      debit_vna[2] = debit_vna[2] | (vna_used[c] & vna_before[c][1]);
    end
    headers[0] = hdr_ok & room[0] & (|own_ready | (|vna_wanted & vna_ok[0]));
    headers[1] = |slot_select[1];
    headers[2] = |slot_select[2];
  end

  assign head_pop = pick;

  // Decide the slot: an HDR flit, a data flit or an empty slot for a control flit.
  // Between data flits a credit return rides with headers, and has a flit of
  // its own only when urgent.
  assign offer_take = hdr_ok & offer_valid & (~owed | offer_urgent | headers[0]);
  assign hdr_slot = headers[0] | offer_take;
  assign data_slot = seq_ok & owed & ~hdr_slot;
  assign seq_issue = hdr_slot | data_slot;

  // Order two data headers of one flit by slot
  assign data_pick = {pick[5], pick[3]};
  assign ncb_first = data_pick[1] & (~data_pick[0] | precedes[3][5]);
  assign header_count = headers[2] ? 2'd3 : headers[1] ? 2'd2 : headers[0] ? 2'd1 : 2'd0;

  // Track the data messages still owed
  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      message_valid <= '0;
      message_class <= '0;
      chunk <= '0;
      prev_data <= 1'b0;
    end else begin
      prev_data <= data_slot;
      if (data_slot) begin
        if (chunk == 2'd2) begin
          message_valid <= {1'b0, message_valid[1]};
          message_class <= {1'b0, message_class[1]};
          chunk <= '0;
        end else begin
          chunk <= chunk + 2'd1;
        end
      end else if (|data_pick) begin
        message_valid <= {&data_pick, 1'b1};
        message_class <= {~ncb_first, ncb_first};
        chunk <= '0;
      end
    end
  end

  // Poison the rest of every message that a flush has cut
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abandon <= 1'b0;
    end else if (!flush_n) begin
      abandon <= 1'b1;
    end else if (|data_pick) begin
      abandon <= 1'b0;
    end
  end

  // Rotate the start class each clock
  assign first_next = {first[NUM_CLASSES-2:0], first[NUM_CLASSES-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= NUM_CLASSES'(1);
      precedes <= '0;
    end else begin
      first <= first_next;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        for (int j = 0; j < NUM_CLASSES; j++) begin
          precedes[c][j] <= 1'b0;
          for (int s = 0; s < NUM_CLASSES; s++) begin
            if (first_next[s] && ((j - s + NUM_CLASSES) % NUM_CLASSES) < ((c - s + NUM_CLASSES) % NUM_CLASSES)) begin
              precedes[c][j] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Plan the tokens at the time the picked flit leaves, four flits ahead of
  // the output register. During a replay the pipeline holds only control
  // flits, so the plan restarts from the output count less five clocks.
  always_comb begin
    plan_drained = (token_plan == 4'd0) ? 4'd0 : token_plan - 4'd1;
    for (int h = 0; h < 4; h++) begin
      plan_option[h] = plan_drained + 4'(h);
    end
    if (replay_busy) begin
      plan_option[0] = (tokens > 4'd5) ? tokens - 4'd5 : 4'd0;
    end
    for (int h = 0; h < 4; h++) begin
      room_option[h][0] = plan_option[h] <= 4'd8;
      room_option[h][1] = plan_option[h] <= 4'd7;
      room_option[h][2] = plan_option[h] <= 4'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_plan <= '0;
      room <= 3'b111;
    end else begin
      if (headers[2]) begin
        token_plan <= plan_option[3];
        room <= room_option[3];
      end else if (headers[1]) begin
        token_plan <= plan_option[2];
        room <= room_option[2];
      end else if (headers[0]) begin
        token_plan <= plan_option[1];
        room <= room_option[1];
      end else begin
        token_plan <= plan_option[0];
        room <= room_option[0];
      end
    end
  end

  // Keep the line-present flags registered. The count from the queue may
  // trail a pop by a clock, so the last two pops are taken off as well.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      pop_class_hit[x] = td_pop_valid & (td_pop_class == 1'(x));
      unclaimed[x] = 8'(line_count_q[x]) - 8'(claimed[x]) - 8'(pop_last[x]) - 8'(pop_older[x]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_count_q <= '0;
      pop_last <= '0;
      pop_older <= '0;
      line_present <= '0;
      for (int x = 0; x < 2; x++) begin
        claimed[x] <= '0;
      end
    end else begin
      line_count_q <= td_line_count;
      pop_last <= pop_class_hit;
      pop_older <= pop_last;
      for (int x = 0; x < 2; x++) begin
        if (!flush_n) begin
          claimed[x] <= '0;
          line_present[x] <= 1'b0;
        end else begin
          claimed[x] <= claimed[x] + 6'(data_pick[x]) - 6'(pop_class_hit[x]);
          line_present[x] <= data_pick[x] ? ($signed(unclaimed[x]) >= 8'sd2) : ($signed(unclaimed[x]) >= 8'sd1);
        end
      end
    end
  end

  // Discard the claimed lines of messages lost at a peer reset before new data headers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_pending <= 1'b1;
    end else if (!active) begin
      discard_pending <= 1'b1;
    end else if (!flush_n) begin
      discard_pending <= 1'b0;
    end else if (claimed[0] == 6'(pop_class_hit[0]) && claimed[1] == 6'(pop_class_hit[1])) begin
      discard_pending <= 1'b0;
    end
  end

  // Register the slot for the select stage
  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      select_hdr <= 1'b0;
      select_data <= 1'b0;
      select_slot <= '0;
      select_vna <= '0;
      select_data_count <= '0;
      select_return <= 1'b0;
      select_pool <= '0;
      select_count <= '0;
      select_class <= 1'b0;
      select_chunk <= '0;
      select_poison <= 1'b0;
      select_headers <= '0;
    end else begin
      select_hdr <= hdr_slot;
      select_data <= data_slot;
      select_slot <= slot_select;
      select_vna <= vna_used;
      select_data_count <= 2'(data_pick[0]) + 2'(data_pick[1]);
      select_return <= offer_take;
      select_pool <= offer_pool;
      select_count <= offer_count;
      select_class <= message_class[0];
      select_chunk <= chunk;
      select_poison <= abandon | ~flush_n;
      select_headers <= header_count;
    end
  end

  // ---------------------------------------------------------------- select

  // Place the popped headers into slots and mark the VNA ones
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slot_header[s] = '0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (select_slot[s][c]) begin
          slot_header[s] = slot_header[s] | {head_popped[c][HDR_W-1:HDR_VNA+1], select_vna[c], head_popped[c][HDR_VNA-1:0]};
        end
      end
    end
  end

  // Read each half of the line in the select stage of its data flit
  assign line_read = select_data & active & flush_n & ~select_poison & (select_chunk != 2'd2);
  assign line_pop = select_data & active & flush_n & ~select_poison & (select_chunk == 2'd2);
  assign discard_class = claimed[0] == '0;
  assign discard_pop = discard_pending & flush_n & ~line_pop & ((claimed[0] != '0) | (claimed[1] != '0));

  assign td_rd_valid = line_read;
  assign td_rd_class = select_class;
  assign td_rd_half = select_chunk == 2'd1;
  assign td_pop_valid = line_pop | discard_pop;
  assign td_pop_class = line_pop ? select_class : discard_class;

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      asm_hdr <= 1'b0;
      asm_data <= 1'b0;
      asm_slot <= '0;
      asm_slot_valid <= '0;
      asm_data_count <= '0;
      asm_return <= 1'b0;
      asm_pool <= '0;
      asm_count <= '0;
      asm_chunk <= '0;
      asm_poison <= 1'b0;
      asm_headers <= '0;
    end else begin
      asm_hdr <= select_hdr;
      asm_data <= select_data;
      asm_slot <= slot_header;
      asm_slot_valid <= {|select_slot[0], |select_slot[1], |select_slot[2]};
      asm_data_count <= (select_data_count == 2'd2) ? 4'd6 : (select_data_count == 2'd1) ? 4'd3 : 4'd0;
      asm_return <= select_return;
      asm_pool <= select_pool;
      asm_count <= select_count;
      asm_chunk <= select_chunk;
      asm_poison <= select_poison | ~flush_n;
      asm_headers <= select_headers;
    end
  end

  // ---------------------------------------------------------------- assemble

  // Keep the parts of the line that later chunks need
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_low <= '0;
      line_high <= '0;
    end else if (asm_data && !asm_poison) begin
      if (asm_chunk == 2'd0) begin
        line_low <= td_rd_data[BEAT_W-1:171];
      end
      if (asm_chunk == 2'd1) begin
        line_high <= td_rd_data[BEAT_W-1:86];
      end
    end
  end

  assign poison = asm_poison | ~flush_n;

  always_comb begin
    case (asm_chunk)
      2'd0: chunk_data = td_rd_data[170:0];
      2'd1: chunk_data = {td_rd_data[85:0], line_low};
      default: chunk_data = {1'b0, line_high};
    endcase
    if (poison) begin
      chunk_data = '0;
    end
  end

  // Fill an empty slot with the control flit that is due
  always_comb begin
    case (control_type)
      TYPE_RETRY_REQ: control_field = {8'd0, ack};
      TYPE_REPLAY_START: control_field = {replay_end, replay_first};
      default: control_field = '0;
    endcase
  end

  assign control_used = ~asm_hdr & ~asm_data & active;

  always_comb begin
    if (asm_data) begin
      payload = {1'b0, poison, 3'b000, chunk_data};
    end else if (asm_hdr) begin
      payload = {1'b1, TYPE_HDR, asm_slot_valid, asm_data_count, 1'b1, ack,
                 asm_return ? asm_pool : 4'd0, asm_return ? asm_count : 4'd0, 4'd0,
                 asm_slot[0], asm_slot[1], asm_slot[2]};
    end else begin
      payload = {1'b1, control_type, 3'b000, 4'd0, 1'b1, ack, 12'd0, 128'd0, control_field};
    end
  end

  // Count the sequenced flits between the pick and the CRC stage
  assign pipe_seq = 2'(select_hdr | select_data) + 2'(asm_hdr | asm_data) + 2'(out_seq);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_payload <= '0;
      out_seq <= 1'b0;
      out_headers <= '0;
      out_retry_req <= 1'b0;
    end else begin
      out_payload <= payload;
      out_seq <= (asm_hdr | asm_data) & active;
      out_headers <= asm_headers;
      out_retry_req <= control_used & (control_type == TYPE_RETRY_REQ);
    end
  end

endmodule
