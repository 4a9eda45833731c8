diff --git a/tb/hll_peer.sv b/tb/hll_peer.sv
index 055721f..a6ddddf 100644
--- a/tb/hll_peer.sv
+++ b/tb/hll_peer.sv
@@ -36,6 +36,9 @@ package hll_peer_pkg;
     bit zero_poison_check = 1;
     bit poison_change_ok = 0;
     bit check_picks = 0;
+    bit lose_flits = 0;
+    int send_init = -1;
+    int corrupt_after_request = -1;
 
     // messages waiting to be sent, by class
     int send_queue[QUEUE_SLOTS][$];
@@ -64,6 +67,11 @@ package hll_peer_pkg;
     int grant_next = 0;
     logic [7:0] held_ack_value;
     longint held_ack_count;
+    int stall_clocks = 0;
+    bit ack_moved = 0;
+    int corrupt_countdown = -1;
+    longint request_clock = -1;
+    longint late_corrupt_clock = -1;
 
     // receive state
     bit retry_wait = 0;
@@ -100,6 +108,18 @@ package hll_peer_pkg;
     longint far_waiting_clock = 0;
     bit picks_started = 0;
 
+    // the far end's retry requests of one RETRY_WAIT, and its RETRY_TIMEOUT as last written
+    int far_retry_timeout = 128;
+    longint far_request_clock = -1;
+    longint far_first_request = -1;
+    int far_request_gaps[$];
+    int short_requests = 0;
+
+    // flits that the channel dropped, and a drop of the far end's that this end has not yet seen
+    bit channel_lost = 0;
+    longint far_dropped = 0;
+    longint own_dropped = 0;
+
     // grants past a pool's limit or a class region, the first reported as an error
     bit limit_passed[POOLS];
     bit region_passed[CLASSES];
@@ -117,6 +137,11 @@ package hll_peer_pkg;
     int replays_sent = 0;
     int far_replays = 0;
     int far_inits = 0;
+    int far_stall_replays = 0;
+    longint far_stall_clock = -1;
+    logic [7:0] far_stall_first;
+    logic [7:0] far_stall_end;
+    int stall_replays = 0;
     int lost_total = 0;
     longint null_window = 0;
     longint null_idle = 0;
@@ -372,6 +397,9 @@ package hll_peer_pkg;
       range_valid = 0;
       last_was_data = 0;
       stage_fill = 0;
+      stall_clocks = 0;
+      far_request_clock = -1;
+      channel_lost = 0;
       active = 0;
       seen = seen_value;
     endfunction
@@ -402,7 +430,10 @@ package hll_peer_pkg;
         return;
       end
       if (replayed) return;
-      if (in_window(ack)) free_until(ack);
+      if (in_window(ack)) begin
+        if (ack != tx_oldest) ack_moved = 1'b1;
+        free_until(ack);
+      end
       else begin
         if (!lenient)
           violation($sformatf("acknowledged %0d outside the window %0d to %0d", ack, tx_oldest, tx_next));
@@ -411,7 +442,8 @@ package hll_peer_pkg;
 
     function void receive_error(bit corrupted, string what);
       errors_seen++;
-      if (!corrupted && !lenient) violation(what);
+      if (!corrupted && !channel_lost && !lenient) violation(what);
+      channel_lost = 1'b0;
       retry_wait = 1'b1;
       retry_request_pending = 1'b1;
       retry_due = clock + longint'(retry_delay);
@@ -580,7 +612,8 @@ package hll_peer_pkg;
         far_waiting = 1'b1;
         far_waiting_clock = clock;
       end
-      calm = enable && active && !lenient && !retry_wait && !range_valid && !replaying && !replay_start_pending &&
+      calm = enable && active && !lenient && !channel_lost && !lose_flits && !retry_wait && !range_valid && !replaying &&
+             !replay_start_pending &&
              !(far_waiting && clock - far_waiting_clock < 400) && clock - replay_done_clock > longint'(URGENT_SETTLE) &&
              clock - own_replay_done > longint'(URGENT_SETTLE);
       pools_in_use(in_use);
@@ -660,6 +693,42 @@ package hll_peer_pkg;
       short_picks++;
     endfunction
 
+    // Two retry requests of one RETRY_WAIT leave at least RETRY_TIMEOUT link clocks apart. The
+    // pair is forgotten when a REPLAY_START reaches the far end or the link re-initializes.
+    function void check_request_spacing();
+      int gap;
+      if (far_request_clock >= 0) begin
+        gap = int'(clock - far_request_clock);
+        far_request_gaps.push_back(gap);
+        if (gap < far_retry_timeout) begin
+          if (short_requests == 0)
+            violation($sformatf("repeated a retry request %0d link clocks after the last, RETRY_TIMEOUT is %0d", gap,
+                                far_retry_timeout));
+          else report($sformatf("far end also repeated a retry request after %0d link clocks", gap));
+          short_requests++;
+        end
+      end else begin
+        far_first_request = clock;
+      end
+      far_request_clock = clock;
+    endfunction
+
+    // A transmitter replays from its oldest unacknowledged flit once its acknowledge has stood
+    // still for RETRY_TIMEOUT link clocks, so that a lost last flit is recovered. Nothing is
+    // replayed while the bench holds replays back.
+    function void track_stall();
+      if (!active || replaying || replay_start_pending || outstanding() == 0 || ack_moved || ignore_retry)
+        stall_clocks = 0;
+      else stall_clocks++;
+      ack_moved = 1'b0;
+      if (stall_clocks < retry_timeout) return;
+      stall_clocks = 0;
+      stall_replays++;
+      replay_start_pending = 1'b1;
+      replay_first = tx_oldest;
+      replay_end = tx_next;
+    endfunction
+
     // watch the far end's flit as sent, before the channel
     function void watch(bit valid, flit_t flit);
       payload_t payload = flit[175:0];
@@ -681,6 +750,8 @@ package hll_peer_pkg;
       else if (payload[174:172] == TYPE_HDR) far_grant_only++;
       else far_control++;
       if (is_sequenced(payload)) far_sequenced++;
+      if (payload[175] && payload[174:172] == TYPE_RETRY_REQ) check_request_spacing();
+      if (payload[175] && payload[174:172] == TYPE_INIT) far_request_clock = -1;
       if (payload[175] && payload[174:172] == TYPE_INIT && far_sequenced != 0) begin
         far_sequenced_before_init = far_sequenced;
         far_sequenced = 0;
@@ -754,7 +825,7 @@ package hll_peer_pkg;
           TYPE_NULL: begin
             take_ack(payload, 1'b0);
             // The far end may take a few clocks to resume its data after a replay.
-            if (receive_lines.size() > 0 && !range_valid && !retry_wait && !lenient &&
+            if (receive_lines.size() > 0 && !range_valid && !retry_wait && !lenient && !channel_lost &&
                 clock - replay_done_clock > 8 && rx_accepted - ack_sent_settled < 200)
               violation("sent a NULL flit while data flits were owed");
           end
@@ -774,7 +845,16 @@ package hll_peer_pkg;
           end
           TYPE_REPLAY_START: begin
             take_ack(payload, 1'b0);
+
+            // A replay that this end did not ask for follows a stalled acknowledge.
+            if (!retry_wait) begin
+              far_stall_replays++;
+              far_stall_clock = clock;
+              far_stall_first = payload[7:0];
+              far_stall_end = payload[15:8];
+            end
             if (payload[7:0] == rx_expected) begin
+              channel_lost = 1'b0;
               far_replays++;
               retry_wait = 1'b0;
               retry_request_pending = 1'b0;
@@ -820,6 +900,7 @@ package hll_peer_pkg;
       rx_expected++;
       rx_seed = flit[191:176];
       rx_accepted++;
+      channel_lost = 1'b0;
       if (range_valid && rx_expected == range_end) begin
         range_valid = 1'b0;
         replay_done_clock = clock;
@@ -849,7 +930,9 @@ package hll_peer_pkg;
       end
       valid = 1'b1;
 
-      if (!active) begin
+      if (send_init >= 0) begin
+        flit = seal(16'hFFFF, control_payload(TYPE_INIT, 1'b0, 8'd0, {47'd0, send_init[0]}));
+      end else if (!active) begin
         flit = seal(16'hFFFF, control_payload(TYPE_INIT, 1'b0, 8'd0, {47'd0, seen}));
       end else if (retry_request_pending && clock >= retry_due) begin
         ack_sent();
@@ -857,6 +940,15 @@ package hll_peer_pkg;
         retry_request_pending = 1'b0;
         retry_timer = 0;
         retries_sent++;
+        request_clock = clock;
+        if (corrupt_after_request >= 0) begin
+          corrupt_countdown = corrupt_after_request + 1;
+          corrupt_after_request = -1;
+        end
+
+        // The far end frees every flit before the requested number, as an acknowledge would.
+        ack_sent_last = rx_accepted;
+        if (rx_accepted > ack_sent_max) ack_sent_max = rx_accepted;
       end else if (replay_start_pending) begin
         ack_sent();
         flit = seal(16'hFFFF, control_payload(TYPE_REPLAY_START, 1'b1, ack_value(),
@@ -968,6 +1060,15 @@ package hll_peer_pkg;
 
       tokens = (tokens > 0 ? tokens - 1 : 0) + count;
       if (is_payload_flit(flit[175:0])) payload_sent++;
+      if (corrupt_countdown == 0) begin
+        corrupt_countdown = -1;
+        late_corrupt_clock = clock;
+        flit = flip(flit);
+        far_waiting = 1'b1;
+        far_waiting_clock = clock;
+      end else if (corrupt_countdown > 0) begin
+        corrupt_countdown--;
+      end
       if (corrupt_now(corrupt_out, flit[175:0])) begin
         flit = flip(flit);
         far_waiting = 1'b1;
@@ -1045,6 +1146,19 @@ package hll_peer_pkg;
       if (ack_history.size() > 32) ack_sent_settled = ack_history.pop_front();
       track_urgency();
       track_dry_pools();
+
+      // While the channel drops every flit, the two ends may sample on different clocks, so
+      // the far end's flits are only marked as having left.
+      if (enable && lose_flits) begin
+        far_request_clock = -1;
+        if (far_valid) begin
+          far_dropped++;
+          channel_lost = 1'b1;
+          for (int i = 0; i < slot_count(far_flit[175:0]); i++)
+            model.mark_on_link(receive_direction, slot_header(far_flit[175:0], i));
+        end
+        far_valid = 1'b0;
+      end
       if (enable) watch(far_valid, far_flit);
       if (far_valid && enable && corrupt_now(corrupt_in, far_flit[175:0])) begin
         received = flip(far_flit);
@@ -1052,7 +1166,20 @@ package hll_peer_pkg;
       end
       receive(far_valid, received, corrupted);
       if (enable) check_regions();
+      track_stall();
       transmit(valid, flit);
+
+      // drop this end's flit in the channel
+      if (valid && lose_flits) begin
+        own_dropped++;
+        far_waiting = 1'b1;
+        far_waiting_clock = clock;
+        valid = 1'b0;
+      end
+
+      // a REPLAY_START that reaches the far end closes its RETRY_WAIT
+      if (valid && flit[175:172] == {1'b1, TYPE_REPLAY_START} && flit[191:176] == crc16(16'hFFFF, flit[175:0]))
+        far_request_clock = -1;
     endfunction
   endclass
 
diff --git a/tb/hll_tb_pkg.sv b/tb/hll_tb_pkg.sv
index 42deb11..0959cae 100644
--- a/tb/hll_tb_pkg.sv
+++ b/tb/hll_tb_pkg.sv
@@ -36,7 +36,7 @@ package hll_tb_pkg;
   localparam logic [7:0] ADDR_ERR_POISON = 8'h0C;
   localparam logic [7:0] ADDR_ERR_PROTO = 8'h0D;
   localparam logic [7:0] ADDR_CREDIT_LIMIT = 8'h10;
-  localparam logic [31:0] ID_VALUE = 32'h484C4C02;
+  localparam logic [31:0] ID_VALUE = 32'h484C4C03;
 
   // reset values and the receive header region of each class
   localparam int LIMIT_VN_RESET = 4;
diff --git a/tb/hobby_ll_tb.sv b/tb/hobby_ll_tb.sv
index 2a66cf4..d91d959 100644
--- a/tb/hobby_ll_tb.sv
+++ b/tb/hobby_ll_tb.sv
@@ -170,8 +170,9 @@ module hobby_ll_tb;
   bit over_granted[POOLS];
 
   // The runs keep RETRY_TIMEOUT at 100 or more whenever the link reset is released, so the
-  // block's flits are judged over the first 96 link clocks of its quiet period.
-  localparam int QUIET_CHECK_CLOCKS = 96;
+  // block's flits are judged over the first 96 link clocks of its quiet period. A case that
+  // releases the reset with a shorter timeout judges the whole timeout.
+  int quiet_check_clocks = 96;
   int link_release_clocks = 0;
   bit quiet_reported = 1'b0;
 
@@ -189,7 +190,7 @@ module hobby_ll_tb;
     // INIT flits with seen clear only, through the quiet period after rst_lnk_n
     if (!rst_lnk_n) link_release_clocks = 0;
     else link_release_clocks++;
-    if (rst_lnk_n && link_release_clocks <= QUIET_CHECK_CLOCKS && phy_tx_valid === 1'b1 && !quiet_reported &&
+    if (rst_lnk_n && link_release_clocks <= quiet_check_clocks && phy_tx_valid === 1'b1 && !quiet_reported &&
         !(phy_tx_flit[175:172] == {1'b1, TYPE_INIT} && phy_tx_flit[0] == 1'b0)) begin
       quiet_reported = 1'b1;
       fail($sformatf("block sent type %0d, seen %0d, %0d link clocks after rst_lnk_n was released",
@@ -509,14 +510,63 @@ module hobby_ll_tb;
   always @(negedge clk_cfg) begin
     if (!rst_cfg_n) cfg_reset_clocks++;
     else cfg_reset_clocks = 0;
-    if (cfg_reset_clocks > 6 && cfg_ack !== 1'b0) fail("cfg_ack high while the register domain is in reset");
+    if (cfg_reset_clocks > 0 && cfg_ack !== 1'b0) fail($sformatf("cfg_ack is %b while rst_cfg_n is asserted", cfg_ack));
   end
 
+  // cfg_ack falls in the time step in which rst_cfg_n asserts
+  realtime ack_fall_time;
+  string ack_reset_case = "";
+
+  task automatic check_ack_falls(string what);
+    realtime asserted = $realtime;
+    logic earlier = cfg_ack;
+    ack_fall_time = -1.0;
+    fork
+      begin
+        fork
+          begin
+            wait (cfg_ack === 1'b0);
+            ack_fall_time = $realtime;
+          end
+          #(1ps);
+        join_any
+        disable fork;
+      end
+    join
+    if (ack_fall_time != asserted)
+      fail($sformatf("cfg_ack is %b when rst_cfg_n asserts %s and not low in the same time step", cfg_ack, what));
+    else if (what != "") note($sformatf("cfg_ack %b falls as rst_cfg_n asserts %s", earlier, what));
+  endtask
+
+  always @(negedge rst_cfg_n) check_ack_falls(ack_reset_case);
+
+  // RETRY_TIMEOUT as the peer judges the block's retry requests. A raised value is taken once
+  // the shadow surely holds it, and a lowered one at once.
+  int timeout_change = 0;
+
+  task automatic follow_timeout(logic [31:0] wdata);
+    int value = int'(wdata[9:0]);
+    int change = ++timeout_change;
+    if (value < quiet_check_clocks) quiet_check_clocks = value;
+    if (peer == null) return;
+    if (value <= peer.far_retry_timeout) begin
+      peer.far_retry_timeout = value;
+      return;
+    end
+    fork
+      begin
+        cfg_clocks(12);
+        if (timeout_change == change) peer.far_retry_timeout = value;
+      end
+    join_none
+  endtask
+
   task automatic cfg_access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                             input bit now = 1'b0);
     int wait_clocks;
     if (!now) @(negedge clk_cfg);
     if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack is %b before a request to %h", cfg_ack, addr));
+    if (write && addr == ADDR_RETRY_TIMEOUT) follow_timeout(wdata);
     cfg_write = write;
     cfg_addr = addr;
     cfg_wdata = wdata;
@@ -906,13 +956,32 @@ module hobby_ll_tb;
     join
   endtask
 
-  // the valid and ready outputs behind a reset fall as it asserts
+  // The valid and ready outputs behind a reset fall as it asserts. After rst_lnk_n alone the
+  // mesh ports follow at a mesh clock edge, so they are judged just after the second rising
+  // edge, once the transfers of that edge are counted.
   task automatic check_quiet_now(bit link, string what);
     #(1ps);
+    if (link) begin
+      if (phy_tx_valid !== 1'b0) fail($sformatf("phy_tx_valid still high 1 ps after %s asserts", what));
+      repeat (2) @(posedge clk_mesh);
+      #(1ps);
+    end
     if (mesh_rx_hdr_valid !== 1'b0 || mesh_rx_data_valid !== 1'b0 || mesh_tx_hdr_ready !== 6'd0 ||
         mesh_tx_data_ready !== 1'b0)
-      fail($sformatf("mesh port valid or ready still high 1 ps after %s asserts", what));
-    if (link && phy_tx_valid !== 1'b0) fail($sformatf("phy_tx_valid still high 1 ps after %s asserts", what));
+      fail($sformatf("mesh port valid or ready still high %s after %s asserts", link ? "two mesh clocks" : "1 ps",
+                     what));
+  endtask
+
+  // A transfer at the mesh ports before the mesh side flushes counts as taken before the link
+  // reset. The lines owed from then on arrive poisoned.
+  task automatic link_reset_flush(bit owed_lines, output int marked);
+    marked = model.mark_lossy_open(0) + model.mark_lossy_open(1);
+    check_quiet_now(1'b1, "rst_lnk_n");
+    marked += model.mark_lossy_open(0) + model.mark_lossy_open(1);
+    if (!owed_lines) return;
+    owed_at_reset = model.line_queue[1];
+    cut_line = -1;
+    if (rx_beat == 1) cut_line = owed_at_reset.pop_front();
   endtask
 
   // a mesh clock whose next edge would move the first or second beat of a line on both data ports
@@ -929,7 +998,7 @@ module hobby_ll_tb;
   endtask
 
   // Assert rst_lnk_n 2 ps after a falling edge that drove a beat on each mesh data port. The
-  // mesh domain stays up, so the valids and readies fall at once and neither beat moves.
+  // mesh domain stays up, so either beat may still move before the mesh side flushes.
   // Both ends start from zero credits after the link reset, so the new limit holds from the
   // first grant.
   task automatic link_reset_in_traffic(int beat, int pool, int limit);
@@ -937,13 +1006,9 @@ module hobby_ll_tb;
     wait_beat_transfers(beat);
     note($sformatf("rst_lnk_n asserted with beat %0d of a line presented on each mesh data port", beat));
     rst_lnk_n = 1'b0;
-    owed_at_reset = model.line_queue[1];
-    cut_line = -1;
-    if (rx_beat == 1) cut_line = owed_at_reset.pop_front();
-    marked = model.mark_lossy_open(0) + model.mark_lossy_open(1);
+    link_reset_flush(1'b1, marked);
     note($sformatf("%0d messages in flight may be removed, %0d receive lines owed", marked,
                    owed_at_reset.size() + (cut_line >= 0 ? 1 : 0)));
-    check_quiet_now(1'b1, "rst_lnk_n");
     link_clocks(20);
     @(negedge clk_cfg);
     rst_lnk_n = 1'b1;
@@ -962,6 +1027,7 @@ module hobby_ll_tb;
   // The lines that the block sends after the reset are checked chunk by chunk.
   task automatic link_reset_mid_line();
     int count = 0;
+    int marked;
     while (!(peer.receive_chunk == 1 && peer.active) && count < 2000) begin
       link_clocks(1);
       count++;
@@ -969,12 +1035,7 @@ module hobby_ll_tb;
     if (peer.receive_chunk != 1) abort_run("the block sent no line to cut");
     note("rst_lnk_n asserted in the middle of a line on the link");
     rst_lnk_n = 1'b0;
-    owed_at_reset = model.line_queue[1];
-    cut_line = -1;
-    if (rx_beat == 1) cut_line = owed_at_reset.pop_front();
-    void'(model.mark_lossy_open(0));
-    void'(model.mark_lossy_open(1));
-    check_quiet_now(1'b1, "rst_lnk_n");
+    link_reset_flush(1'b1, marked);
     link_clocks(20);
     rst_lnk_n = 1'b1;
     note("rst_lnk_n released");
@@ -1075,10 +1136,52 @@ module hobby_ll_tb;
                      release_header_clock - release_mesh_clock));
   endtask
 
+  // Assert rst_cfg_n between two clk_cfg edges of a read of ID, with cfg_ack high and cfg_req
+  // still held, and drop the request while the reset lasts
+  task automatic reset_in_read();
+    int waited = 0;
+    cfg_write = 1'b0;
+    cfg_addr = ADDR_ID;
+    cfg_req = 1'b1;
+    do begin
+      @(negedge clk_cfg);
+      waited++;
+    end while (cfg_ack !== 1'b1 && waited < 100);
+    if (cfg_ack !== 1'b1) fail("no cfg_ack for the read before the register reset");
+    #(period_cfg / 4.0 * 1ns);
+    note("rst_cfg_n asserted between two clk_cfg edges of a read, cfg_req held");
+    ack_reset_case = "in a read with cfg_req held";
+    rst_cfg_n = 1'b0;
+    #(1ps);
+    ack_reset_case = "";
+    cfg_clocks(10);
+    cfg_req = 1'b0;
+    cfg_clocks(10);
+  endtask
+
+  // Before any reset the register port is unknown in a four-state simulator. rst_cfg_n is
+  // released from the start and a read is held, so that the port reaches cfg_ack high in
+  // either simulator, and the reset then asserts between two clk_cfg edges.
+  task automatic power_up_ack();
+    rst_cfg_n = 1'b1;
+    cfg_write = 1'b0;
+    cfg_addr = ADDR_ID;
+    cfg_req = 1'b1;
+    cfg_clocks(8);
+    #(period_cfg / 4.0 * 1ns);
+    note($sformatf("rst_cfg_n asserted at power-up with cfg_ack %b", cfg_ack));
+    ack_reset_case = "at power-up";
+    rst_cfg_n = 1'b0;
+    #(1ps);
+    ack_reset_case = "";
+    cfg_req = 1'b0;
+  endtask
+
   task automatic run_reset_cfg();
     logic [31:0] value;
     int errors_before;
     int polls;
+    int marked;
     longint lines_before;
     cfg_write_reg(ADDR_CTRL, 32'd1);
     peer_follow(1'b1);
@@ -1096,10 +1199,7 @@ module hobby_ll_tb;
     start_traffic();
     link_clocks(400);
 
-    note("rst_cfg_n asserted");
-    @(negedge clk_cfg);
-    rst_cfg_n = 1'b0;
-    cfg_clocks(20);
+    reset_in_read();
     rst_cfg_n = 1'b1;
     note("rst_cfg_n released");
     cfg_access(1'b0, ADDR_ID, '0, value, 1'b1);
@@ -1119,9 +1219,7 @@ module hobby_ll_tb;
     note("rst_lnk_n asserted in mode R");
     @(negedge clk_lnk_r);
     rst_lnk_n = 1'b0;
-    void'(model.mark_lossy_open(0));
-    void'(model.mark_lossy_open(1));
-    check_quiet_now(1'b1, "rst_lnk_n");
+    link_reset_flush(1'b0, marked);
     link_clocks(20);
     rst_lnk_n = 1'b1;
     note("rst_lnk_n released");
@@ -1428,6 +1526,276 @@ module hobby_ll_tb;
     finish_traffic();
   endtask
 
+  // The PHY drops every flit in both directions from before the CTRL write until the rate in
+  // use has followed and both ends have clocked a few flits on the new rate.
+  longint far_dropped_before;
+  longint own_dropped_before;
+
+  task automatic begin_lossy_change(bit rate);
+    far_dropped_before = peer.far_dropped;
+    own_dropped_before = peer.own_dropped;
+    peer.lose_flits = 1'b1;
+    cfg_write_reg(ADDR_CTRL, 32'(rate));
+    peer_follow(rate);
+  endtask
+
+  task automatic end_lossy_change(bit rate);
+    logic [31:0] value;
+    int polls;
+    polls = 0;
+    do begin
+      cfg_read(ADDR_STATUS, value);
+      polls++;
+    end while (value[3] !== rate && polls < 100);
+    if (value[3] !== rate) fail("STATUS rate in use did not follow CTRL");
+    link_clocks(4);
+    peer.lose_flits = 1'b0;
+    note($sformatf("rate %0d in use, the PHY dropped %0d flits of the block and %0d of the peer", rate,
+                   peer.far_dropped - far_dropped_before, peer.own_dropped - own_dropped_before));
+  endtask
+
+  task automatic lossy_rate_change(bit rate);
+    begin_lossy_change(rate);
+    end_lossy_change(rate);
+  endtask
+
+  // Both ends idle in mode F, and the only flit that the block sends in the change carries a
+  // HOM header. No later sequenced flit shows the loss, so only the replay of a stalled
+  // acknowledge can deliver it.
+  localparam int LOSSY_TIMEOUT_IDLE = 57;
+
+  task automatic run_rate_lost_header();
+    int serial;
+    int waited;
+    cfg_write_reg(ADDR_RETRY_TIMEOUT, 32'(LOSSY_TIMEOUT_IDLE));
+    peer.retry_timeout = LOSSY_TIMEOUT_IDLE;
+    bring_up();
+    wait_granted();
+    link_clocks(50);
+    note("rate select 1 at both ends, the PHY drops every flit while the rate changes");
+    begin_lossy_change(1'b1);
+    serial = mesh_message(0, 1'b0);
+    waited = 0;
+    while (!model.on_link[0][serial] && waited < 200) begin
+      link_clocks(1);
+      waited++;
+    end
+    end_lossy_change(1'b1);
+    if (!model.on_link[0][serial]) abort_run($sformatf("HOM header %0d did not leave while the rate changed", serial));
+    note($sformatf("HOM header %0d left in a flit that the PHY dropped", serial));
+    waited = 0;
+    while (model.state[0][serial] != DONE && waited < 4 * LOSSY_TIMEOUT_IDLE) begin
+      link_clocks(1);
+      waited++;
+    end
+    if (peer.far_stall_replays == 0) fail("block never replayed its stalled acknowledge");
+    if (model.state[0][serial] != DONE) begin
+      fail($sformatf("HOM header %0d lost in the rate change not delivered within %0d link clocks", serial,
+                     4 * LOSSY_TIMEOUT_IDLE));
+      return;
+    end
+    note($sformatf("HOM header %0d delivered %0d link clocks after the PHY passed flits again", serial, waited));
+    finish_traffic();
+  endtask
+
+  // Rate changes under traffic in both directions, each one losing every flit while it lasts.
+  // Every second change comes at the end of a burst. One end has gone quiet first and the
+  // other's last messages leave during the change, so no later flit shows their loss, and the
+  // burst must be delivered before the traffic resumes.
+  localparam int LOSSY_TIMEOUT_TRAFFIC = 98;
+
+  // messages taken by one end and not yet seen on the link
+  function automatic int waiting_for_link(int direction);
+    int count = 0;
+    for (int s = model.first_open[direction]; s < model.state[direction].size(); s++)
+      if (model.state[direction][s] == ENTERED && !model.on_link[direction][s]) count++;
+    return count;
+  endfunction
+  localparam int LOSSY_CHANGES = 8;
+
+  task automatic run_rate_lossy_traffic();
+    longint lines_before;
+    int waited;
+    bit rate = 1'b0;
+    bit burst_end;
+    cfg_write_reg(ADDR_RETRY_TIMEOUT, 32'(LOSSY_TIMEOUT_TRAFFIC));
+    peer.retry_timeout = LOSSY_TIMEOUT_TRAFFIC;
+    bring_up();
+    wait_granted();
+    start_traffic();
+    link_clocks(300);
+    for (int i = 0; i < LOSSY_CHANGES; i++) begin
+      rate = !rate;
+      burst_end = i % 2 == 1;
+
+      // the block goes quiet, then the change starts as the peer's last message leaves
+      if (burst_end && i % 4 == 3) begin
+        tx_feed = 1'b0;
+        waited = 0;
+        while (!(tx_queued() == 0 && !tx_header_on && tx_lines.size() == 0 && model.open_count(0) == 0) &&
+               waited < 1000) begin
+          link_clocks(1);
+          waited++;
+        end
+        peer_feed = 1'b0;
+        while (peer.queued_messages() > 1 && waited < 2000) begin
+          link_clocks(1);
+          waited++;
+        end
+      end
+
+      // the peer goes quiet, then the change starts as the block's last message leaves
+      if (burst_end && i % 4 == 1) begin
+        peer_feed = 1'b0;
+        waited = 0;
+        while (!(peer.queued_messages() == 0 && peer.outstanding() == 0) && waited < 1000) begin
+          link_clocks(1);
+          waited++;
+        end
+        tx_feed = 1'b0;
+        while (!(tx_queued() == 0 && !tx_header_on && tx_lines.size() == 0 && waiting_for_link(0) <= 1) &&
+               waited < 2000) begin
+          link_clocks(1);
+          waited++;
+        end
+      end
+      lossy_rate_change(rate);
+
+      // the burst's tail is replayed once an acknowledge has stalled
+      if (burst_end) begin
+        waited = 0;
+        while (!(model.open_count(0) == 0 && model.open_count(1) == 0 && tx_lines.size() == 0) &&
+               waited < 4 * LOSSY_TIMEOUT_TRAFFIC) begin
+          link_clocks(1);
+          waited++;
+        end
+        if (model.open_count(0) != 0 || model.open_count(1) != 0)
+          fail($sformatf("%0d messages of the block and %0d of the peer not delivered %0d link clocks after the change to rate %0d at the end of a burst",
+                         model.open_count(0), model.open_count(1), waited, rate));
+        else note($sformatf("burst delivered %0d link clocks after the change", waited));
+        start_traffic();
+      end
+      lines_before = model.lines_done[0] + model.lines_done[1];
+      link_clocks($urandom_range(50, 600));
+      if (model.lines_done[0] + model.lines_done[1] == lines_before)
+        fail($sformatf("no line delivered after the change to rate %0d", rate));
+    end
+    finish_traffic();
+    note($sformatf("block replayed %0d stalled windows, the peer %0d", peer.far_stall_replays, peer.stall_replays));
+  endtask
+
+  // The block takes a flit in error while it has seen set in INIT, so it waits in RETRY_WAIT
+  // for longer than RETRY_TIMEOUT before the link is ACTIVE. Its first retry request leaves
+  // once ACTIVE, and the peer holds the replay back, so the repeat shows the timer.
+  localparam int INIT_TIMEOUT = 57;
+
+  task automatic run_request_after_init();
+    int waited;
+    cfg_write_reg(ADDR_RETRY_TIMEOUT, 32'(INIT_TIMEOUT));
+    peer.retry_timeout = INIT_TIMEOUT;
+    bring_up();
+    link_clocks(50);
+
+    // pulse the link reset while the peer keeps sending INIT with seen clear
+    note($sformatf("rst_lnk_n pulsed with RETRY_TIMEOUT %0d, the peer sends INIT with seen clear", INIT_TIMEOUT));
+    peer.send_init = 0;
+    @(negedge peer_clk);
+    rst_lnk_n = 1'b0;
+    link_clocks(20);
+    rst_lnk_n = 1'b1;
+    waited = 0;
+    while (!(phy_tx_valid === 1'b1 && phy_tx_flit[175:172] == {1'b1, TYPE_INIT} && phy_tx_flit[0] === 1'b1) &&
+           waited < 400) begin
+      link_clocks(1);
+      waited++;
+    end
+    if (waited >= 400) abort_run("block never set seen in INIT");
+    note($sformatf("block sends INIT with seen set %0d link clocks after the release", link_release_clocks));
+
+    // one INIT flit in error, then INIT with seen set after two timeouts
+    link_clocks(10);
+    note("an INIT flit to the block corrupted");
+    peer.corrupt_out[ANY_FLIT]++;
+    link_clocks(2 * INIT_TIMEOUT);
+    retry_intervals.delete();
+    retry_request_clock = -1;
+    peer.ignore_retry = 1'b1;
+    note("the peer sends INIT with seen set");
+    peer.send_init = 1;
+    link_clocks(2);
+    peer.send_init = -1;
+    wait_active();
+    waited = 0;
+    while (retry_request_clock < 0 && waited < 100) begin
+      link_clocks(1);
+      waited++;
+    end
+    if (retry_request_clock < 0) fail("block sent no retry request once ACTIVE");
+    else note($sformatf("first retry request %0d link clocks after INIT with seen set", waited + 2));
+    check_retry_interval(INIT_TIMEOUT);
+    peer.ignore_retry = 1'b0;
+    link_clocks(3 * INIT_TIMEOUT);
+    finish_traffic();
+  endtask
+
+  // The peer asks the block for a replay, and a flit to the block is corrupted a few clocks
+  // later, so that the block's retry request meets its own REPLAY_START and replay at the
+  // output. The offsets are swept because the slot that the request finds free depends on them.
+  localparam int SLOT_TIMEOUT = 98;
+  localparam int SLOT_FREE_OFFSET = 40;
+
+  task automatic run_request_slot_wait();
+    int offsets[$] = '{SLOT_FREE_OFFSET, 0, 1, 2, 3, 4, 5, 6, 7, 8};
+    int latency[$];
+    int gaps;
+    int waited;
+    int fastest;
+    int delayed = 0;
+    cfg_write_reg(ADDR_RETRY_TIMEOUT, 32'(SLOT_TIMEOUT));
+    peer.retry_timeout = SLOT_TIMEOUT;
+    bring_up();
+    wait_granted();
+    start_traffic();
+    link_clocks(200);
+    foreach (offsets[i]) begin
+      peer.ignore_retry = 1'b1;
+      peer.far_first_request = -1;
+      peer.late_corrupt_clock = -1;
+      gaps = peer.far_request_gaps.size();
+      peer.corrupt_after_request = offsets[i];
+      peer.corrupt_in[HEADER_FLIT]++;
+      waited = 0;
+      while (peer.far_request_gaps.size() == gaps && waited < 3 * SLOT_TIMEOUT) begin
+        link_clocks(1);
+        waited++;
+      end
+      if (peer.late_corrupt_clock < 0 || peer.far_first_request < peer.late_corrupt_clock) begin
+        fail($sformatf("offset %0d: no retry request from the block after the corrupted flit", offsets[i]));
+        latency.push_back(-1);
+      end else if (peer.far_request_gaps.size() == gaps) begin
+        fail($sformatf("offset %0d: the block did not repeat its retry request", offsets[i]));
+        latency.push_back(-1);
+      end else begin
+        latency.push_back(int'(peer.far_first_request - peer.late_corrupt_clock));
+        note($sformatf("offset %0d: retry request %0d link clocks after the flit in error, repeated after %0d",
+                       offsets[i], latency[i], peer.far_request_gaps[gaps]));
+        if (peer.far_request_gaps[gaps] > SLOT_TIMEOUT + RETRY_SLOT_WAIT)
+          fail($sformatf("retry request repeated after %0d link clocks, RETRY_TIMEOUT is %0d", peer.far_request_gaps[gaps],
+                         SLOT_TIMEOUT));
+      end
+      peer.ignore_retry = 1'b0;
+      link_clocks(3 * SLOT_TIMEOUT);
+    end
+
+    // a request that left later than the one with a free output waited for its slot
+    fastest = latency[0];
+    foreach (latency[i]) if (latency[i] >= 0 && latency[i] < fastest) fastest = latency[i];
+    foreach (latency[i]) if (latency[i] > fastest) delayed++;
+    if (delayed == 0) fail($sformatf("no retry request waited for a slot, each left %0d link clocks after its flit", fastest));
+    else note($sformatf("%0d retry requests waited for a slot", delayed));
+    finish_traffic();
+  endtask
+
   // Values that set and clear every bit of a field between them, from either reset value
   localparam logic [31:0] LIMIT_ODD = 32'h15;
   localparam logic [31:0] LIMIT_EVEN = 32'h0A;
@@ -1697,16 +2065,31 @@ module hobby_ll_tb;
     else note($sformatf("%0d messages lost that never reached the link", unseen_lost));
   endtask
 
+  // The block replays from its oldest flit once its acknowledge has stood still for
+  // RETRY_TIMEOUT link clocks. The run sets the timeout well above the clocks that the block
+  // needs to fill its window, so that it stops at 255 first, and measures the replay after.
+  localparam int WINDOW_TIMEOUT = 600;
+  localparam int STALL_REPLAY_SLACK = 20;
+
   task automatic run_window();
     int stuck;
+    int waited;
     longint accepted;
+    longint hold_clock;
+    int replays_before;
+    int interval;
+    logic [7:0] held;
     tx_weights = '{25, 15, 15, 15, 15, 15};
     tx_backlog = 24;
+    cfg_write_reg(ADDR_RETRY_TIMEOUT, 32'(WINDOW_TIMEOUT));
     bring_up();
     start_traffic();
     link_clocks(300);
-    note("acknowledges withheld");
+    note($sformatf("acknowledges withheld, RETRY_TIMEOUT %0d", WINDOW_TIMEOUT));
     peer.set_hold_ack(1'b1);
+    hold_clock = peer.clock;
+    held = peer.held_ack_value;
+    replays_before = peer.far_stall_replays;
     stuck = 0;
     accepted = peer.rx_accepted;
     while (stuck < 150 && link_clock < 100000) begin
@@ -1718,8 +2101,29 @@ module hobby_ll_tb;
     note($sformatf("block stopped with %0d flits outstanding", peer.rx_accepted - peer.held_ack_count));
     if (peer.rx_accepted - peer.held_ack_count != longint'(WINDOW))
       fail($sformatf("block stopped at %0d outstanding flits, expected %0d", peer.rx_accepted - peer.held_ack_count, WINDOW));
+    if (peer.far_stall_replays != replays_before) fail("block replayed before it stopped at the full window");
+
+    // wait for the replay of the stalled window, then release the acknowledges at once
+    waited = 0;
+    while (peer.far_stall_replays == replays_before && waited < 2 * WINDOW_TIMEOUT) begin
+      link_clocks(1);
+      waited++;
+    end
     peer.hold_ack = 1'b0;
     note("acknowledges released");
+    if (peer.far_stall_replays == replays_before) begin
+      fail($sformatf("block did not replay its stalled window within %0d link clocks", peer.clock - hold_clock));
+    end else begin
+      interval = int'(peer.far_stall_clock - hold_clock);
+      note($sformatf("block replayed %0d to %0d, %0d link clocks after the acknowledges stopped", peer.far_stall_first,
+                     peer.far_stall_end, interval));
+      if (interval < WINDOW_TIMEOUT || interval > WINDOW_TIMEOUT + STALL_REPLAY_SLACK)
+        fail($sformatf("stalled window replayed after %0d link clocks, expected %0d to %0d", interval, WINDOW_TIMEOUT,
+                       WINDOW_TIMEOUT + STALL_REPLAY_SLACK));
+      if (peer.far_stall_first != held || peer.far_stall_end != 8'(held + 8'(WINDOW)))
+        fail($sformatf("stalled window replayed as %0d to %0d, expected %0d to %0d", peer.far_stall_first,
+                       peer.far_stall_end, held, 8'(held + 8'(WINDOW))));
+    end
     link_clocks(500);
     finish_traffic();
   endtask
@@ -1751,6 +2155,8 @@ module hobby_ll_tb;
       peer.limit_local[p] = limit_written[p];
     end
     timeout_written = RETRY_TIMEOUT_RESET;
+    timeout_change++;
+    peer.far_retry_timeout = RETRY_TIMEOUT_RESET;
   endfunction
 
   // The block can take a write and load the shadow before the handshake ends, so the peer's
@@ -1904,12 +2310,8 @@ module hobby_ll_tb;
       rst_cfg_n = 1'b0;
       limits_at_reset();
     end
-    owed_at_reset = model.line_queue[1];
-    cut_line = -1;
-    if (rx_beat == 1) cut_line = owed_at_reset.pop_front();
-    marked = model.mark_lossy_open(0) + model.mark_lossy_open(1);
+    link_reset_flush(1'b1, marked);
     note($sformatf("%0d messages in flight may be removed", marked));
-    check_quiet_now(1'b1, "rst_lnk_n");
     cfg_clocks(20);
   endtask
 
@@ -1991,6 +2393,11 @@ module hobby_ll_tb;
     release_header_clock = -1;
     release_line_clock = -1;
 
+    // the reset of both link and register domains selects clk_lnk_f
+    peer.lose_flits = 1'b0;
+    if (peer_rate) peer_follow(1'b0);
+    quiet_check_clocks = 96;
+
     // start again with a new model and peer
     model = new();
     peer = new("peer", model, 1);
@@ -2017,6 +2424,10 @@ module hobby_ll_tb;
           "limits_cfg_pending": run_limits_cfg_pending();
           "limits_link": run_limits_link();
           "limits_both": run_limits_both();
+          "lost_header": run_rate_lost_header();
+          "lossy_traffic": run_rate_lossy_traffic();
+          "request_after_init": run_request_after_init();
+          "request_slot_wait": run_request_slot_wait();
           default: fail($sformatf("unknown case %s", name));
         endcase
         finished = 1'b1;
@@ -2041,12 +2452,16 @@ module hobby_ll_tb;
     peer = new("peer", model, 1);
     limits_at_reset();
     $display("run %s, link period %0.4f ns", test_name, period_f);
+    if (test_name == "reset_cfg") power_up_ack();
     reset_all();
     case (test_name)
       "workload": run_workload();
       "burst": run_burst();
       "ack": run_ack();
-      "crc": run_crc();
+      "crc": begin
+        run_crc();
+        run_case("request_slot_wait");
+      end
       "reset_link": begin
         run_reset_link();
         run_case("limits_link");
@@ -2059,9 +2474,16 @@ module hobby_ll_tb;
         run_case("limits_cfg_pending");
       end
       "credits": run_credits();
-      "rate": run_rate();
+      "rate": begin
+        run_rate();
+        run_case("lost_header");
+        run_case("lossy_traffic");
+      end
       "registers": run_registers();
-      "peer_init": run_peer_init();
+      "peer_init": begin
+        run_peer_init();
+        run_case("request_after_init");
+      end
       "window": run_window();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
