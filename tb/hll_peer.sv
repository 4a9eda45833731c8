// Hobby-LL peer link end
package hll_peer_pkg;
  import hll_tb_pkg::*;
  import hll_ref_model_pkg::*;

  // corruption targets
  typedef enum int {HEADER_FLIT, DATA_FLIT, RETRY_FLIT, FULL_HEADER_FLIT, ANY_FLIT} corrupt_kind_t;

  // One link end written from the specification. step() runs one link clock: it takes the
  // far end's flit, judges it against the transmitter rules and answers with this end's flit.
  class hll_peer;
    string name;
    hll_ref_model model;
    int send_direction;
    int receive_direction;

    // limits of the pools this end grants, and of the far end's pools
    int limit_local[POOLS];
    int limit_far[POOLS];
    int retry_timeout = 128;

    // knobs
    bit enable = 0;
    bit lenient = 0;
    bit hold_ack = 0;
    bit hold_grant[POOLS];
    bit hold_class[CLASSES];
    bit ignore_retry = 0;
    int retry_delay = 0;
    int max_slots = 3;
    int corrupt_out[5];
    int corrupt_in[5];
    bit inject_bad_ack = 0;
    bit inject_bad_retry = 0;
    int inject_bad_grant = -1;
    bit zero_poison_check = 1;
    bit poison_change_ok = 0;
    bit check_picks = 0;

    // messages waiting to be sent, by class
    int send_queue[QUEUE_SLOTS][$];

    // link state
    bit active = 0;
    bit seen = 0;

    // transmit state
    flit_t retry_buffer[256];
    int retry_messages[256][$];
    logic [7:0] tx_next = 0;
    logic [7:0] tx_oldest = 0;
    logic [15:0] tx_seed = 16'h0000;
    int credits[POOLS];
    int tokens = 0;
    int send_lines[$];
    int send_chunk = 0;
    bit last_was_data = 0;
    bit replay_start_pending = 0;
    bit replaying = 0;
    logic [7:0] replay_first;
    logic [7:0] replay_end;
    logic [7:0] replay_pointer;
    int pick_start = 0;
    int grant_next = 0;
    logic [7:0] held_ack_value;
    longint held_ack_count;

    // receive state
    bit retry_wait = 0;
    bit retry_request_pending = 0;
    longint retry_due = 0;
    int retry_timer = 0;
    logic [7:0] rx_expected = 0;
    logic [15:0] rx_seed = 16'h0000;
    longint rx_accepted = 0;
    longint ack_sent_max = 0;
    longint ack_sent_last = 0;
    longint ack_history[$];
    longint ack_sent_settled = 0;
    bit range_valid = 0;
    longint replay_done_clock = -100;
    longint own_replay_done = -100;
    logic [7:0] range_first;
    logic [7:0] range_end;
    int receive_lines[$];
    line_t receive_line;
    int receive_chunk = 0;
    bit receive_poison = 0;
    int stage_fill = 0;
    int held[POOLS];
    int held_pools[QUEUE_SLOTS][$];
    int granted[POOLS];
    int far_tokens = 0;
    bit far_last_data = 0;
    bit far_previous_data = 0;
    int urgent_clocks[POOLS];
    bit returned[POOLS];
    int credit_history[PICK_LAG][POOLS];
    bit far_waiting = 0;
    longint far_waiting_clock = 0;
    bit picks_started = 0;

    // statistics
    longint clock = 0;
    longint payload_sent = 0;
    longint payload_seen = 0;
    longint far_sequenced = 0;
    longint far_sequenced_before_init = 0;
    int errors_seen = 0;
    int retries_sent = 0;
    int replays_sent = 0;
    int far_replays = 0;
    int far_inits = 0;
    int lost_total = 0;
    longint null_window = 0;
    longint null_idle = 0;
    longint null_replay = 0;
    longint grant_only = 0;
    longint far_null = 0;
    longint far_grant_only = 0;
    longint early_returns = 0;
    longint late_returns = 0;
    longint far_control = 0;
    longint inserted[POOLS];
    longint short_picks = 0;

    // why this end sent no payload, and how long its pools waited for a return
    longint idle_no_message = 0;
    longint idle_no_credit = 0;
    longint idle_no_room = 0;
    longint idle_dry[POOLS];
    longint dry_since[POOLS];
    longint dry_episodes[POOLS];
    longint dry_clocks[POOLS];
    longint dry_longest[POOLS];
    longint own_inserted[POOLS];

    // The block's view of the pools trails this end's by the crossing of a freed header from
    // the mesh domain, its registered room and its transmit pipeline.
    localparam int URGENT_SETTLE = 24;

    // The block decides a flit up to four link clocks before it reaches the pins: three from
    // the pick and one for a flit committed to the output.
    localparam int PICK_LAG = 5;

    // acknowledge latency probes
    bit probe = 0;
    logic [7:0] probe_sequence[$];
    longint probe_clock[$];
    int ack_latency_max = -1;
    int ack_latency_count = 0;

    function new(string name, hll_ref_model model, int send_direction);
      this.name = name;
      this.model = model;
      this.send_direction = send_direction;
      this.receive_direction = 1 - send_direction;
      for (int p = 0; p < POOLS; p++) begin
        limit_local[p] = (p == VNA) ? 12 : 4;
        limit_far[p] = (p == VNA) ? 12 : 4;
      end
      clear_accounting();
    endfunction

    function void report(string message);
      note($sformatf("%s: %s", name, message));
    endfunction

    function void violation(string message);
      fail($sformatf("%s: far end %s", name, message));
    endfunction

    // queue a message of this end
    function int add_message(int cls, bit vn, bit poisoned_line = 0);
      int serial = model.create(send_direction, cls, vn, poisoned_line);
      send_queue[cls].push_back(serial);
      return serial;
    endfunction

    function int queued_messages();
      int count = send_lines.size();
      for (int c = 0; c < CLASSES; c++) count += send_queue[c].size();
      return count;
    endfunction

    function int outstanding();
      return int'(8'(tx_next - tx_oldest));
    endfunction

    function bit idle();
      return queued_messages() == 0 && outstanding() == 0 && !replaying && !replay_start_pending &&
             !retry_wait && receive_lines.size() == 0;
    endfunction

    function void release_class(int cls);
      int pool;
      hold_class[cls] = 1'b0;
      while (held_pools[cls].size() > 0) begin
        pool = held_pools[cls].pop_front();
        held[pool]--;
      end
    endfunction

    // the block's flits count toward its staging tokens
    function bit token_room(int count);
      return ((tokens > 0 ? tokens - 1 : 0) + count) <= STAGING;
    endfunction

    function logic [7:0] ack_value();
      if (hold_ack) return held_ack_value;
      return rx_expected;
    endfunction

    function void ack_sent();
      longint value = hold_ack ? held_ack_count : rx_accepted;
      ack_sent_last = value;
      if (value > ack_sent_max) ack_sent_max = value;
    endfunction

    function void set_hold_ack(bit hold);
      hold_ack = hold;
      held_ack_value = rx_expected;
      held_ack_count = rx_accepted;
    endfunction

    function flit_t null_flit();
      ack_sent();
      return seal(16'hFFFF, control_payload(TYPE_NULL, 1'b1, ack_value(), '0));
    endfunction

    // A return of a VN pool is urgent when the far end holds no credit of it and none of VNA.
    // A VNA return is urgent when the far end holds no VNA credit and lacks some VN pool.
    function bit return_urgent(int pool, ref int held_by_far[POOLS]);
      if (pool != VNA) return held_by_far[pool] == 0 && held_by_far[VNA] == 0;
      if (held_by_far[VNA] != 0) return 1'b0;
      for (int p = 0; p < VNA; p++) if (held_by_far[p] == 0) return 1'b1;
      return 1'b0;
    endfunction

    // credit return candidate, rotating over pools, or only an urgent one when urgent is set
    function bit find_grant(output int pool, output int count, input bit urgent = 1'b0);
      int p;
      int free;
      pool = -1;
      count = 0;
      for (int i = 0; i < POOLS; i++) begin
        p = (grant_next + i) % POOLS;
        free = limit_local[p] - held[p] - granted[p];
        if (!hold_grant[p] && free > 0 && (!urgent || return_urgent(p, granted))) begin
          pool = p;
          count = free > 15 ? 15 : free;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit credit_for(int cls, int vn);
      return credits[vn * CLASSES + cls] > 0 || credits[VNA] > 0;
    endfunction

    function bit plain_header_ready();
      if (!token_room(1)) return 1'b0;
      for (int c = 0; c < CLASSES; c++)
        if (!carries_line(c) && send_queue[c].size() > 0)
          if (credit_for(c, int'(model.header[send_direction][send_queue[c][0]][44]))) return 1'b1;
      return 1'b0;
    endfunction

    // pick up to three heads of different classes, debiting as they are taken
    function int pick(ref header_t slots[3], ref int serials[$], input bit lines_owed);
      int count = 0;
      int limit = max_slots;
      int c;
      int serial;
      header_t value;
      int own;
      bit taken;
      while (limit > 0 && !token_room(limit)) limit--;
      for (int k = 0; k < CLASSES && count < limit; k++) begin
        c = (pick_start + k) % CLASSES;
        if (send_queue[c].size() > 0 && !(lines_owed && carries_line(c))) begin
          serial = send_queue[c][0];
          value = model.header[send_direction][serial];
          own = (value[44] ? CLASSES : 0) + c;
          taken = 1'b1;
          if (credits[own] > 0) begin
            credits[own]--;
            value[43] = 1'b0;
          end else if (credits[VNA] > 0) begin
            credits[VNA]--;
            value[43] = 1'b1;
          end else begin
            taken = 1'b0;
          end
          if (taken) begin
            void'(send_queue[c].pop_front());
            model.update_header(send_direction, serial, value);
            model.enter(send_direction, serial);
            slots[count] = value;
            count++;
            serials.push_back(serial);
          end
        end
      end
      pick_start = (pick_start + 1) % CLASSES;
      return count;
    endfunction

    function bit corrupt_now(ref int counters[5], input payload_t payload);
      int target = -1;
      if (counters[ANY_FLIT] > 0) target = ANY_FLIT;
      else if (counters[FULL_HEADER_FLIT] > 0 && slot_count(payload) == 3) target = FULL_HEADER_FLIT;
      else if (counters[HEADER_FLIT] > 0 && slot_count(payload) > 0) target = HEADER_FLIT;
      else if (counters[DATA_FLIT] > 0 && !payload[175]) target = DATA_FLIT;
      else if (counters[RETRY_FLIT] > 0 && payload[175] && payload[174:172] == TYPE_RETRY_REQ)
        target = RETRY_FLIT;
      if (target < 0) return 1'b0;
      counters[target]--;
      return 1'b1;
    endfunction

    function flit_t flip(flit_t flit);
      int position = $urandom_range(191);
      flit[position] = ~flit[position];
      return flit;
    endfunction

    // link (re)initialization of this end
    function void initialize(bit seen_value);
      for (logic [7:0] s = tx_oldest; s != tx_next; s++) begin
        for (int i = 0; i < retry_messages[s].size(); i++) model.mark_lossy(send_direction, retry_messages[s][i]);
        retry_messages[s].delete();
      end
      lost_total += outstanding();
      foreach (send_lines[i]) model.mark_lossy(send_direction, send_lines[i]);
      send_lines.delete();
      send_chunk = 0;

      // finish a line being received as poisoned
      foreach (receive_lines[i]) begin
        model.mark_lossy(receive_direction, receive_lines[i]);
        model.line_out(receive_direction, '0, 1'b1);
      end
      receive_lines.delete();
      receive_chunk = 0;
      receive_poison = 0;

      tx_next = 0;
      tx_oldest = 0;
      tx_seed = 16'h0000;
      rx_expected = 0;
      rx_seed = 16'h0000;
      rx_accepted = 0;
      ack_sent_max = 0;
      ack_sent_last = 0;
      ack_history.delete();
      ack_sent_settled = 0;
      hold_ack = 0;
      foreach (credits[p]) credits[p] = 0;
      foreach (granted[p]) granted[p] = 0;
      replaying = 0;
      replay_start_pending = 0;
      retry_request_pending = 0;
      retry_wait = 0;
      range_valid = 0;
      last_was_data = 0;
      stage_fill = 0;
      active = 0;
      seen = seen_value;
    endfunction

    // this end restarts as after its own link reset
    function void reinitialize();
      report($sformatf("re-initializes with %0d flits unacknowledged", outstanding()));
      initialize(1'b0);
    endfunction

    function void free_until(logic [7:0] ack);
      for (logic [7:0] s = tx_oldest; s != ack; s++) begin
        for (int i = 0; i < retry_messages[s].size(); i++) model.mark_acked(send_direction, retry_messages[s][i]);
        retry_messages[s].delete();
      end
      tx_oldest = ack;
    endfunction

    function bit in_window(logic [7:0] value);
      return 8'(value - tx_oldest) <= 8'(tx_next - tx_oldest);
    endfunction

    // an acknowledge from the far end
    function void take_ack(payload_t payload, bit replayed);
      logic [7:0] ack = payload[163:156];
      if (!payload[164]) begin
        violation($sformatf("sent type %0d without a valid acknowledge", payload[174:172]));
        return;
      end
      if (replayed) return;
      if (in_window(ack)) free_until(ack);
      else begin
        if (!lenient)
          violation($sformatf("acknowledged %0d outside the window %0d to %0d", ack, tx_oldest, tx_next));
      end
    endfunction

    function void receive_error(bit corrupted, string what);
      errors_seen++;
      if (!corrupted && !lenient) violation(what);
      retry_wait = 1'b1;
      retry_request_pending = 1'b1;
      retry_due = clock + longint'(retry_delay);
    endfunction

    function void check_zero_fields(payload_t payload);
      if (payload[147:144] != 0) violation("set the zero bits 147:144");
      if (!is_sequenced(payload) && (payload[171:165] != 0 || payload[155:148] != 0))
        violation($sformatf("sent type %0d with slot, data or credit fields set", payload[174:172]));
    endfunction

    // a good header flit in sequence
    function void accept_header_flit(payload_t payload);
      int count = slot_count(payload);
      int lines = 0;
      bit [CLASSES-1:0] classes = '0;
      logic [2:0] valid_slots = payload[171:169];
      header_t value;
      int cls;
      int pool;
      int serial;
      if (!(valid_slots inside {3'b000, 3'b100, 3'b110, 3'b111}))
        violation($sformatf("filled slots %b out of order", valid_slots));
      if (count == 0 && payload[151:148] == 0) violation("sent a header flit with no header and no credit");

      // a return alone between data flits only when urgent
      // Report the first only, so that the other checks of a run still show.
      if (count == 0 && receive_lines.size() > 0 && payload[151:148] != 0 && int'(payload[155:152]) < POOLS) begin
        inserted[payload[155:152]]++;
        if (!lenient && !urgent_lately(int'(payload[155:152]))) begin
          if (early_returns == 0)
            violation($sformatf("inserted a credit return alone for pool %0d between data flits while this end held %0d of its credits and %0d of VNA",
                                payload[155:152], credits[payload[155:152]], credits[VNA]));
          early_returns++;
        end
      end
      for (int i = 0; i < count; i++) begin
        value = slot_header(payload, i);
        cls = header_class(value);
        pool = header_pool(value);
        if (cls >= CLASSES) begin
          violation($sformatf("sent class code %0d", cls));
        end else begin
          if (classes[cls]) violation($sformatf("sent two %s headers in one flit", class_name(cls)));
          classes[cls] = 1'b1;
          if (granted[pool] == 0)
            violation($sformatf("sent a %s header on pool %0d without a credit", class_name(cls), pool));
          else
            granted[pool]--;
          if (hold_class[cls]) begin
            held[pool]++;
            held_pools[cls].push_back(pool);
          end
          model.header_out(receive_direction, value);
          if (carries_line(cls)) begin
            serial = -1;
            if (model.known(receive_direction, value)) serial = int'(value[30:0]);
            receive_lines.push_back(serial);
          end
        end
      end
      lines = line_count(payload);
      if (int'(payload[168:165]) != 3 * lines)
        violation($sformatf("announced %0d data flits for %0d lines", payload[168:165], lines));
      if (lines > 0 && receive_lines.size() > lines)
        violation("announced data in a flit inserted into a data message");

      // credit return
      if (payload[151:148] != 0) begin
        pool = int'(payload[155:152]);
        if (pool >= POOLS) violation($sformatf("returned credits to pool %0d", pool));
        else begin
          returned[pool] = 1'b1;
          credits[pool] += int'(payload[151:148]);
          if (credits[pool] > limit_far[pool]) begin
            violation($sformatf("raised pool %0d to %0d credits, above its limit %0d", pool, credits[pool],
                                limit_far[pool]));
            credits[pool] = limit_far[pool];
          end
        end
      end
    endfunction

    function void accept_data_flit(payload_t payload);
      chunk_t chunk = payload[170:0];
      int serial;
      if (payload[173:171] != 0) violation("set the zero bits of a data flit");
      if (receive_chunk == 2 && chunk[170]) violation("set chunk bit 170 of a third data flit");
      if (receive_chunk > 0 && payload[174] != receive_poison && !lenient && !poison_change_ok)
        violation("changed the poison bit within a line");
      if (payload[174] && zero_poison_check && chunk != 0) violation("sent a poisoned data flit with data");
      receive_poison |= payload[174];
      serial = receive_lines.size() > 0 ? receive_lines[0] : -1;
      if (serial >= 0 && !payload[174] && !model.poison[receive_direction][serial] &&
          chunk != line_chunk(model.line[receive_direction][serial], receive_chunk))
        violation($sformatf("sent chunk %0d of the line of header %0d with wrong data", receive_chunk, serial));
      case (receive_chunk)
        0: receive_line[170:0] = chunk;
        1: receive_line[341:171] = chunk;
        default: receive_line[511:342] = chunk[169:0];
      endcase
      receive_chunk++;
      if (receive_chunk == 3) begin
        void'(receive_lines.pop_front());
        model.line_out(receive_direction, receive_line, receive_poison);
        receive_chunk = 0;
        receive_poison = 0;
      end
    endfunction

    // headers of this end that the far end holds or has in flight, by pool
    function void pools_in_use(ref int count[POOLS]);
      foreach (count[p]) count[p] = 0;
      for (int s = model.first_open[send_direction]; s < model.state[send_direction].size(); s++)
        if (model.state[send_direction][s] == ENTERED) count[header_pool(model.header[send_direction][s])]++;
    endfunction

    // Count the clocks for which a return of each pool has been urgent with room at the far end,
    // from the last return of that pool. The room is judged from this end, so it counts lost
    // headers as held and errs low.
    function void track_urgency();
      int in_use[POOLS];
      bit calm;
      for (int k = PICK_LAG - 1; k > 0; k--) credit_history[k] = credit_history[k - 1];
      foreach (credits[p]) credit_history[0][p] = credits[p];

      // The far end drops this end's flits while it waits for a replay, so its view of the
      // pools stands still until the replay ends.
      if (lenient) begin
        far_waiting = 1'b1;
        far_waiting_clock = clock;
      end
      calm = enable && active && !lenient && !retry_wait && !range_valid && !replaying && !replay_start_pending &&
             !(far_waiting && clock - far_waiting_clock < 400) && clock - replay_done_clock > longint'(URGENT_SETTLE) &&
             clock - own_replay_done > longint'(URGENT_SETTLE);
      pools_in_use(in_use);
      for (int p = 0; p < POOLS; p++) begin
        if (calm && !returned[p] && limit_far[p] - credits[p] - in_use[p] > 0 && return_urgent(p, credits))
          urgent_clocks[p]++;
        else urgent_clocks[p] = 0;
        returned[p] = 1'b0;
      end
    endfunction

    // urgent by the credits that this end held in any of the last clocks, while the flit was picked
    function bit urgent_lately(int pool);
      int held_then[POOLS];
      if (return_urgent(pool, credits)) return 1'b1;
      for (int k = 0; k < PICK_LAG; k++) begin
        foreach (held_then[p]) held_then[p] = credit_history[k][p];
        if (return_urgent(pool, held_then)) return 1'b1;
      end
      return 1'b0;
    endfunction

    // A data flit after a data flit must give way to a return that has long been urgent.
    function void check_urgent_returns();
      if (!far_previous_data) return;
      for (int p = 0; p < POOLS; p++)
        if (urgent_clocks[p] > URGENT_SETTLE) begin
          if (late_returns == 0)
            violation($sformatf("sent a data flit after a data flit while a return to pool %0d had been urgent for %0d clocks",
                                p, urgent_clocks[p]));
          late_returns++;
          return;
        end
    endfunction

    // Headers that the far end could place in its next flit: heads with an own credit, others
    // on VNA as far as it lasts, limited by three slots and the staging room.
    function int pick_limit();
      int own_count = 0;
      int vna_count = 0;
      int head[CLASSES];
      int cls;
      int own;
      int limit;
      foreach (head[c]) head[c] = -1;
      for (int s = model.first_open[receive_direction]; s < model.state[receive_direction].size(); s++) begin
        cls = header_class(model.header[receive_direction][s]);
        if (model.state[receive_direction][s] == ENTERED && !model.on_link[receive_direction][s] && head[cls] < 0)
          head[cls] = s;
      end
      for (int c = 0; c < CLASSES; c++)
        if (head[c] >= 0) begin
          own = (model.header[receive_direction][head[c]][44] ? CLASSES : 0) + c;
          if (granted[own] > 0) own_count++;
          else vna_count++;
        end
      if (vna_count > granted[VNA]) vna_count = granted[VNA];
      limit = own_count + vna_count;
      if (limit > 3) limit = 3;
      if (limit > STAGING - (far_tokens > 0 ? far_tokens - 1 : 0)) limit = STAGING - (far_tokens > 0 ? far_tokens - 1 : 0);
      return limit;
    endfunction

    // While armed, from the first header flit on, every flit carries as many headers as allowed.
    function void check_pick_count(int count);
      int limit = pick_limit();
      if (count > 0) picks_started = 1'b1;
      if (!picks_started || count >= limit) return;
      if (short_picks == 0)
        violation($sformatf("sent %0d headers in a flit that could carry %0d (%0d staging tokens)", count, limit,
                            far_tokens));
      short_picks++;
    endfunction

    // watch the far end's flit as sent, before the channel
    function void watch(bit valid, flit_t flit);
      payload_t payload = flit[175:0];
      int count = 0;
      header_t value;
      int latency;
      if (valid) count = slot_count(payload);
      if (check_picks && valid) check_pick_count(count);
      far_tokens = (far_tokens > 0 ? far_tokens - 1 : 0) + count;
      if (far_tokens > STAGING) begin
        if (!lenient) violation($sformatf("sent headers past the staging room (%0d tokens)", far_tokens));
        far_tokens = STAGING;
      end
      if (!valid) return;
      far_previous_data = far_last_data;
      far_last_data = !payload[175];
      if (is_payload_flit(payload)) payload_seen++;
      else if (payload[174:172] == TYPE_NULL) far_null++;
      else if (payload[174:172] == TYPE_HDR) far_grant_only++;
      else far_control++;
      if (is_sequenced(payload)) far_sequenced++;
      if (payload[175] && payload[174:172] == TYPE_INIT && far_sequenced != 0) begin
        far_sequenced_before_init = far_sequenced;
        far_sequenced = 0;
      end
      for (int i = 0; i < count; i++) begin
        value = slot_header(payload, i);
        model.mark_on_link(receive_direction, value);
        if (!active && model.known(receive_direction, value))
          model.mark_lossy(receive_direction, int'(value[30:0]));
      end

      // acknowledge latency, from the drive clock to the sample clock less one
      if (payload[175] && payload[174:172] != TYPE_INIT && payload[164]) begin
        while (probe_sequence.size() > 0 && 8'(payload[163:156] - probe_sequence[0] - 8'd1) < 8'd128) begin
          latency = int'(clock - probe_clock[0] - 1);
          if (latency > ack_latency_max) ack_latency_max = latency;
          ack_latency_count++;
          void'(probe_sequence.pop_front());
          void'(probe_clock.pop_front());
        end
      end
    endfunction

    // the far end's flit after the channel
    function void receive(bit valid, flit_t flit, bit corrupted);
      payload_t payload = flit[175:0];
      bit sequenced = is_sequenced(payload);
      bit good = flit[191:176] == crc16(sequenced ? rx_seed : 16'hFFFF, payload);
      bit reserved = payload[175] && payload[174:172] > TYPE_INIT;
      logic [7:0] first;

      stage_fill = stage_fill > 0 ? stage_fill - 1 : 0;
      if (retry_wait && !retry_request_pending) begin
        retry_timer++;
        if (retry_timer >= retry_timeout) begin
          retry_request_pending = 1'b1;
          retry_due = clock;
        end
      end
      if (!valid || !enable) return;

      // initialization
      if (!active) begin
        if (!good || reserved) return;
        if (payload[175] && payload[174:172] == TYPE_INIT) begin
          seen = 1'b1;
          if (payload[0]) begin
            active = 1'b1;
            report("link active");
          end
          return;
        end
        if (!seen) return;
        active = 1'b1;
        report("link active");
      end

      if (retry_wait && sequenced) return;
      if (!good) begin
        receive_error(corrupted, "sent a flit with a bad CRC");
        return;
      end
      if (reserved) begin
        receive_error(corrupted, $sformatf("sent reserved type %0d", payload[174:172]));
        return;
      end
      if (payload[175]) check_zero_fields(payload);

      if (!sequenced) begin
        case (payload[174:172])
          TYPE_NULL: begin
            take_ack(payload, 1'b0);
            // The far end may take a few clocks to resume its data after a replay.
            if (receive_lines.size() > 0 && !range_valid && !retry_wait && !lenient &&
                clock - replay_done_clock > 8 && rx_accepted - ack_sent_settled < 200)
              violation("sent a NULL flit while data flits were owed");
          end
          TYPE_RETRY_REQ: begin
            first = payload[7:0];
            take_ack(payload, 1'b0);
            if (ignore_retry) return;
            if (in_window(first)) begin
              free_until(first);
              replay_start_pending = 1'b1;
              replaying = 1'b0;
              replay_first = first;
              replay_end = tx_next;
            end else begin
              if (!lenient) violation($sformatf("asked for a replay from %0d outside the window", first));
            end
          end
          TYPE_REPLAY_START: begin
            take_ack(payload, 1'b0);
            if (payload[7:0] == rx_expected) begin
              far_replays++;
              retry_wait = 1'b0;
              retry_request_pending = 1'b0;
              range_valid = payload[15:8] != payload[7:0];
              replay_done_clock = clock;
              range_first = payload[7:0];
              range_end = payload[15:8];
            end else if (!retry_wait) begin
              receive_error(1'b1, "replay start out of turn");
            end
          end
          TYPE_INIT: begin
            if (!payload[0]) begin
              far_inits++;
              report($sformatf("far end re-initialized, %0d flits unacknowledged are lost", outstanding()));
              initialize(1'b1);
            end
          end
          default: ;
        endcase
        return;
      end

      // sequenced flit in turn
      if (!payload[175] && receive_lines.size() == 0) begin
        receive_error(corrupted, "sent a data flit that no header announced");
        return;
      end
      if (payload[175] && (stage_fill + slot_count(payload)) > STAGING) begin
        receive_error(corrupted, "sent headers that do not fit the staging room");
        return;
      end
      if (rx_accepted - ack_sent_max >= longint'(WINDOW) && !lenient)
        violation($sformatf("sent flit %0d as number %0d unacknowledged", rx_expected, rx_accepted - ack_sent_max + 1));
      if (payload[175]) begin
        take_ack(payload, range_valid && 8'(rx_expected - range_first) < 8'(range_end - range_first));
        stage_fill += slot_count(payload);
        accept_header_flit(payload);
      end else begin
        check_urgent_returns();
        accept_data_flit(payload);
      end
      rx_expected++;
      rx_seed = flit[191:176];
      rx_accepted++;
      if (range_valid && rx_expected == range_end) begin
        range_valid = 1'b0;
        replay_done_clock = clock;
      end
    endfunction

    // this end's next flit
    function void transmit(output bit valid, output flit_t flit);
      payload_t payload;
      int count = 0;
      bit sent_sequenced = 0;
      header_t slots[3];
      int serials[$];
      int serial;
      int grant_pool;
      int grant_count;
      int urgent_pool;
      int urgent_count;
      bit grant;
      bit urgent;
      bit lines_owed;
      valid = 1'b0;
      flit = '0;
      if (!enable) begin
        tokens = tokens > 0 ? tokens - 1 : 0;
        return;
      end
      valid = 1'b1;

      if (!active) begin
        flit = seal(16'hFFFF, control_payload(TYPE_INIT, 1'b0, 8'd0, {47'd0, seen}));
      end else if (retry_request_pending && clock >= retry_due) begin
        ack_sent();
        flit = seal(16'hFFFF, control_payload(TYPE_RETRY_REQ, 1'b1, ack_value(), {40'd0, rx_expected}));
        retry_request_pending = 1'b0;
        retry_timer = 0;
        retries_sent++;
      end else if (replay_start_pending) begin
        ack_sent();
        flit = seal(16'hFFFF, control_payload(TYPE_REPLAY_START, 1'b1, ack_value(),
                                             {32'd0, replay_end, replay_first}));
        replay_start_pending = 1'b0;
        replaying = replay_first != replay_end;
        replay_pointer = replay_first;
        if (!replaying) begin
          far_waiting = 1'b0;
          own_replay_done = clock;
        end
        replays_sent++;
      end else if (replaying) begin
        flit = retry_buffer[replay_pointer];
        count = slot_count(flit[175:0]);
        if (token_room(count)) begin
          replay_pointer++;
          if (replay_pointer == replay_end) begin
            replaying = 1'b0;
            far_waiting = 1'b0;
            own_replay_done = clock;
          end
        end else begin
          count = 0;
          flit = null_flit();
          null_replay++;
        end
      end else if (inject_bad_ack) begin
        inject_bad_ack = 1'b0;
        flit = seal(16'hFFFF, control_payload(TYPE_NULL, 1'b1, rx_expected + 8'd128, '0));
      end else if (inject_bad_retry) begin
        inject_bad_retry = 1'b0;
        ack_sent();
        flit = seal(16'hFFFF, control_payload(TYPE_RETRY_REQ, 1'b1, ack_value(), {40'd0, rx_expected + 8'd128}));
      end else if (outstanding() >= WINDOW) begin
        flit = null_flit();
        null_window++;
      end else begin
        serials.delete();
        grant = find_grant(grant_pool, grant_count);
        urgent = find_grant(urgent_pool, urgent_count, 1'b1);
        lines_owed = send_lines.size() > 0;
        if (lines_owed && !(last_was_data && (plain_header_ready() || urgent))) begin
          serial = send_lines[0];
          payload = data_payload(model.poison[send_direction][serial],
                                 line_chunk(model.line[send_direction][serial], send_chunk));
          serials.push_back(serial);
          send_chunk++;
          if (send_chunk == 3) begin
            void'(send_lines.pop_front());
            send_chunk = 0;
          end
          last_was_data = 1'b1;
          sent_sequenced = 1'b1;
        end else begin
          count = pick(slots, serials, lines_owed);

          // Between data flits only an urgent return goes out, and any other waits for a
          // flit that carries a header.
          if (lines_owed && urgent) begin
            grant_pool = urgent_pool;
            grant_count = urgent_count;
          end else if (lines_owed && count == 0) begin
            grant = 1'b0;
          end
          if (inject_bad_grant >= 0) begin
            grant = 1'b1;
            grant_pool = inject_bad_grant;
            grant_count = 1;
          end
          if (count > 0 || grant) begin
            if (inject_bad_grant >= 0) inject_bad_grant = -1;
            else if (grant) begin
              granted[grant_pool] += grant_count;
              grant_next = (grant_pool + 1) % POOLS;
            end else begin
              grant_pool = 0;
              grant_count = 0;
            end
            ack_sent();
            if (count == 0) begin
              grant_only++;
              account_idle(lines_owed, grant_pool);
            end
            payload = header_payload(slots, count, ack_value(), grant_pool, grant_count);
            foreach (serials[i])
              if (carries_line(header_class(model.header[send_direction][serials[i]])))
                send_lines.push_back(serials[i]);
            last_was_data = 1'b0;
            sent_sequenced = 1'b1;
          end else begin
            flit = null_flit();
            null_idle++;
            account_idle(1'b0, 0);
          end
        end
        if (sent_sequenced) begin
          flit = seal(tx_seed, payload);
          tx_seed = flit[191:176];
          retry_buffer[tx_next] = flit;
          retry_messages[tx_next] = serials;
          if (probe) begin
            probe_sequence.push_back(tx_next);
            probe_clock.push_back(clock);
          end
          tx_next++;
        end
      end

      tokens = (tokens > 0 ? tokens - 1 : 0) + count;
      if (is_payload_flit(flit[175:0])) payload_sent++;
      if (corrupt_now(corrupt_out, flit[175:0])) begin
        flit = flip(flit);
        far_waiting = 1'b1;
        far_waiting_clock = clock;
      end
    endfunction

    // episodes in which this end held no credit of a pool while a message waited for it
    function void track_dry_pools();
      bit wanted[POOLS];
      int own;
      foreach (wanted[p]) wanted[p] = 1'b0;
      for (int c = 0; c < CLASSES; c++)
        if (send_queue[c].size() > 0) begin
          own = (model.header[send_direction][send_queue[c][0]][44] ? CLASSES : 0) + c;
          if (credits[own] == 0) begin
            wanted[own] = 1'b1;
            wanted[VNA] = 1'b1;
          end
        end
      for (int p = 0; p < POOLS; p++) begin
        if (active && credits[p] == 0 && wanted[p]) begin
          if (dry_since[p] < 0) dry_since[p] = clock;
        end else if (dry_since[p] >= 0) begin
          dry_episodes[p]++;
          dry_clocks[p] += clock - dry_since[p];
          if (clock - dry_since[p] > dry_longest[p]) dry_longest[p] = clock - dry_since[p];
          dry_since[p] = -1;
        end
      end
    endfunction

    function void clear_accounting();
      idle_no_message = 0;
      idle_no_credit = 0;
      idle_no_room = 0;
      foreach (idle_dry[p]) begin
        idle_dry[p] = 0;
        dry_since[p] = -1;
        dry_episodes[p] = 0;
        dry_clocks[p] = 0;
        dry_longest[p] = 0;
        inserted[p] = 0;
        own_inserted[p] = 0;
      end
    endfunction

    // why this end sent a flit without payload while not replaying
    function void account_idle(bit lines_owed, int grant_pool);
      int own;
      if (lines_owed) begin
        own_inserted[grant_pool]++;
      end else if (queued_messages() == 0) begin
        idle_no_message++;
      end else if (!token_room(1)) begin
        idle_no_room++;
      end else begin
        idle_no_credit++;
        for (int c = 0; c < CLASSES; c++)
          if (send_queue[c].size() > 0) begin
            own = (model.header[send_direction][send_queue[c][0]][44] ? CLASSES : 0) + c;
            if (!credit_for(c, own / CLASSES)) idle_dry[own]++;
          end
      end
    endfunction

    // one link clock
    function void step(bit far_valid, flit_t far_flit, output bit valid, output flit_t flit);
      bit corrupted = 1'b0;
      flit_t received = far_flit;
      clock++;

      // acknowledges that the far end has surely taken
      ack_history.push_back(ack_sent_max);
      if (ack_history.size() > 32) ack_sent_settled = ack_history.pop_front();
      track_urgency();
      track_dry_pools();
      if (enable) watch(far_valid, far_flit);
      if (far_valid && enable && corrupt_now(corrupt_in, far_flit[175:0])) begin
        received = flip(far_flit);
        corrupted = 1'b1;
      end
      receive(far_valid, received, corrupted);
      transmit(valid, flit);
    endfunction
  endclass

endpackage
