// Hobby-LL reference model
package hll_ref_model_pkg;
  import hll_tb_pkg::*;

  typedef enum byte {CREATED, ENTERED, HEADER_OUT, DONE, LOST} message_state_t;

  // Messages in both directions, direction 0 from the block's mesh port to the peer and
  // direction 1 from the peer to the block's mesh port. Header bits 31:0 carry the
  // direction and a serial number, so every delivered header names its own record.
  class hll_ref_model;
    string direction_name[2] = '{"mesh to link", "link to mesh"};

    header_t header[2][$];
    line_t line[2][$];
    bit poison[2][$];
    message_state_t state[2][$];
    bit lossy[2][$];
    bit on_link[2][$];
    bit acked[2][$];
    bit delivered_vna[2][$];
    longint enter_time[2][$];
    int expect_queue[2 * QUEUE_SLOTS][$];
    int line_queue[2][$];
    int first_open[2];
    bit lossy_window[2];

    longint delivered[2];
    longint lines_done[2];
    longint lost[2];
    longint poisoned[2];
    longint poisoned_lossy[2];

    // create a message of a class, its line and its place in the class order
    function int create(int direction, int cls, bit vn, bit poisoned_line = 0);
      header_t value;
      line_t line_value;
      int serial = header[direction].size();
      value[47:45] = 3'(cls);
      value[44] = vn;
      value[43] = 1'($urandom);
      value[42:32] = 11'($urandom);
      value[31] = 1'(direction);
      value[30:0] = 31'(serial);
      header[direction].push_back(value);
      line_value = '0;
      if (carries_line(cls)) line_value = random_line();
      line[direction].push_back(line_value);
      poison[direction].push_back(carries_line(cls) && poisoned_line);
      state[direction].push_back(CREATED);
      lossy[direction].push_back(1'b0);
      on_link[direction].push_back(1'b0);
      acked[direction].push_back(1'b0);
      delivered_vna[direction].push_back(1'b0);
      enter_time[direction].push_back(0);
      expect_queue[direction * QUEUE_SLOTS + cls].push_back(serial);
      return serial;
    endfunction

    function bit known(int direction, header_t value);
      return value[31] == 1'(direction) && int'(value[30:0]) < header[direction].size();
    endfunction

    function void enter(int direction, int serial);
      if (state[direction][serial] == CREATED) begin
        state[direction][serial] = ENTERED;
        enter_time[direction][serial] = $time;
        if (lossy_window[direction]) lossy[direction][serial] = 1'b1;
      end
    endfunction

    // the peer sets the VNA bit as it sends
    function void update_header(int direction, int serial, header_t value);
      header[direction][serial] = value;
    endfunction

    function void mark_on_link(int direction, header_t value);
      int serial = int'(value[30:0]);
      bit valid = known(direction, value);
      if (valid) on_link[direction][serial] = 1'b1;
    endfunction

    function void mark_acked(int direction, int serial);
      acked[direction][serial] = 1'b1;
    endfunction

    function bit open_message(int direction, int serial);
      return state[direction][serial] inside {ENTERED, HEADER_OUT};
    endfunction

    function void mark_lossy(int direction, int serial);
      if (open_message(direction, serial)) lossy[direction][serial] = 1'b1;
    endfunction

    // every message entered and not yet complete may be lost or end poisoned
    function int mark_lossy_open(int direction);
      int count = 0;
      for (int s = first_open[direction]; s < state[direction].size(); s++) begin
        if (open_message(direction, s) && !lossy[direction][s]) begin
          lossy[direction][s] = 1'b1;
          count++;
        end
      end
      return count;
    endfunction

    function int mark_lossy_on_link(int direction);
      int count = 0;
      for (int s = first_open[direction]; s < state[direction].size(); s++) begin
        if (open_message(direction, s) && on_link[direction][s] && !lossy[direction][s]) begin
          lossy[direction][s] = 1'b1;
          count++;
        end
      end
      return count;
    endfunction

    // the oldest entered messages of each class that the link has not seen
    function int mark_lossy_unsent(int direction, int per_class);
      int count = 0;
      int marked[CLASSES];
      int cls;
      foreach (marked[c]) marked[c] = 0;
      for (int s = first_open[direction]; s < state[direction].size(); s++) begin
        cls = header_class(header[direction][s]);
        if (state[direction][s] == ENTERED && !on_link[direction][s] && !lossy[direction][s] &&
            marked[cls] < per_class) begin
          lossy[direction][s] = 1'b1;
          marked[cls]++;
          count++;
        end
      end
      return count;
    endfunction

    function int lost_unseen(int direction);
      int count = 0;
      for (int s = 0; s < state[direction].size(); s++)
        if (state[direction][s] == LOST && !on_link[direction][s]) begin
          note($sformatf("%s: %s header %0d entered at %0t lost off the link", direction_name[direction],
                         class_name(header_class(header[direction][s])), s, enter_time[direction][s]));
          count++;
        end
      return count;
    endfunction

    function void advance(int direction);
      while (first_open[direction] < state[direction].size() &&
             state[direction][first_open[direction]] inside {DONE, LOST})
        first_open[direction]++;
    endfunction

    // headers of one pool that the block holds for its mesh port, from acknowledged flits
    function int held_count(int direction, int pool);
      int count = 0;
      for (int s = first_open[direction]; s < state[direction].size(); s++) begin
        if (state[direction][s] == ENTERED && acked[direction][s] && !lossy[direction][s] &&
            header_pool(header[direction][s]) == pool)
          count++;
      end
      return count;
    endfunction

    function int open_count(int direction);
      int count = 0;
      for (int s = first_open[direction]; s < state[direction].size(); s++)
        if (open_message(direction, s) && !lossy[direction][s]) count++;
      return count;
    endfunction

    function int unsent_count(int direction);
      int count = 0;
      for (int s = first_open[direction]; s < state[direction].size(); s++)
        if (state[direction][s] == CREATED) count++;
      return count;
    endfunction

    // a header leaves on the far side
    function void header_out(int direction, header_t value);
      int serial;
      int head;
      int cls = header_class(value);
      header_t mask = '1;
      if (!known(direction, value)) begin
        fail($sformatf("%s: unknown header %h", direction_name[direction], value));
        return;
      end
      serial = int'(value[30:0]);
      if (cls >= CLASSES) begin
        fail($sformatf("%s: header %0d with class code %0d", direction_name[direction], serial, cls));
        return;
      end
      if (state[direction][serial] inside {HEADER_OUT, DONE}) begin
        fail($sformatf("%s: header %0d delivered twice", direction_name[direction], serial));
        return;
      end
      if (state[direction][serial] == LOST) begin
        fail($sformatf("%s: header %0d delivered after a later header of its class",
                       direction_name[direction], serial));
        return;
      end
      if (state[direction][serial] == CREATED) begin
        fail($sformatf("%s: header %0d delivered before it was sent", direction_name[direction], serial));
        return;
      end

      // skip messages that a reset was allowed to remove
      while (expect_queue[direction * QUEUE_SLOTS + cls].size() > 0 && expect_queue[direction * QUEUE_SLOTS + cls][0] != serial) begin
        head = expect_queue[direction * QUEUE_SLOTS + cls][0];

        // report a missing header once, then match the rest past it
        if (!lossy[direction][head] || state[direction][head] != ENTERED)
          fail($sformatf("%s: %s header %0d delivered while %0d is still owed (%0d entered at %0t, %s the link)",
                         direction_name[direction], class_name(cls), serial, head, head,
                         enter_time[direction][head], on_link[direction][head] ? "seen on" : "never seen on"));
        else
          lost[direction]++;
        void'(expect_queue[direction * QUEUE_SLOTS + cls].pop_front());
        state[direction][head] = LOST;
      end
      if (expect_queue[direction * QUEUE_SLOTS + cls].size() == 0) begin
        fail($sformatf("%s: header %0d is not expected", direction_name[direction], serial));
        return;
      end
      void'(expect_queue[direction * QUEUE_SLOTS + cls].pop_front());

      // the sender sets bit 43 on the link
      if (direction == 0) mask[43] = 1'b0;
      if (((value ^ header[direction][serial]) & mask) != '0)
        fail($sformatf("%s: header %0d is %h, expected %h", direction_name[direction], serial, value,
                       header[direction][serial]));
      delivered[direction]++;
      delivered_vna[direction][serial] = value[43];
      if (carries_line(cls)) begin
        state[direction][serial] = HEADER_OUT;
        line_queue[direction].push_back(serial);
      end else begin
        state[direction][serial] = DONE;
      end
      advance(direction);
    endfunction

    // a whole line leaves on the far side, in the order of its header
    function void line_out(int direction, line_t value, bit poisoned_line);
      int serial;
      if (line_queue[direction].size() == 0) begin
        fail($sformatf("%s: line delivered with no header owed a line", direction_name[direction]));
        return;
      end
      serial = line_queue[direction].pop_front();
      if (poisoned_line) begin
        poisoned[direction]++;
        if (!poison[direction][serial] && !lossy[direction][serial])
          fail($sformatf("%s: line of header %0d delivered poisoned", direction_name[direction], serial));
        if (!poison[direction][serial]) poisoned_lossy[direction]++;
      end else if (poison[direction][serial]) begin
        fail($sformatf("%s: line of header %0d lost its poison", direction_name[direction], serial));
      end else if (value != line[direction][serial]) begin
        fail($sformatf("%s: line of header %0d differs, got %h expected %h", direction_name[direction],
                       serial, value, line[direction][serial]));
      end
      state[direction][serial] = DONE;
      lines_done[direction]++;
      advance(direction);
    endfunction

    // a mesh stop reset forgets the lines it was owed
    function int forget_lines(int direction);
      int count = 0;
      int serial;
      while (line_queue[direction].size() > 0) begin
        serial = line_queue[direction].pop_front();
        if (!lossy[direction][serial])
          fail($sformatf("%s: line of header %0d forgotten outside a reset", direction_name[direction], serial));
        state[direction][serial] = LOST;
        lost[direction]++;
        count++;
      end
      advance(direction);
      return count;
    endfunction

    function int delivered_of(int direction, int first, int last);
      int count = 0;
      for (int s = first; s <= last; s++)
        if (state[direction][s] inside {HEADER_OUT, DONE}) count++;
      return count;
    endfunction

    // every message complete or allowed lost
    function void finish();
      int missing;
      for (int d = 0; d < 2; d++) begin
        missing = 0;
        for (int s = first_open[d]; s < state[d].size(); s++) begin
          if (state[d][s] == HEADER_OUT) begin
            fail($sformatf("%s: header %0d delivered without its line", direction_name[d], s));
          end else if (state[d][s] == ENTERED) begin
            if (lossy[d][s]) begin
              state[d][s] = LOST;
              lost[d]++;
            end else begin
              if (missing < 5)
                fail($sformatf("%s: %s header %0d never delivered", direction_name[d],
                               class_name(header_class(header[d][s])), s));
              missing++;
            end
          end
        end
        if (missing > 5) fail($sformatf("%s: %0d messages never delivered", direction_name[d], missing));
        note($sformatf("%s: %0d headers and %0d lines delivered, %0d poisoned, %0d removed by resets",
                       direction_name[d], delivered[d], lines_done[d], poisoned[d], lost[d]));
      end
    endfunction
  endclass

endpackage
