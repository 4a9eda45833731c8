--- a/tb/hll_peer.sv
+++ b/tb/hll_peer.sv
@@ -100,6 +100,12 @@
     longint far_waiting_clock = 0;
     bit picks_started = 0;
 
+    // grants past a pool's limit or a class region, the first reported as an error
+    bit limit_passed[POOLS];
+    bit region_passed[CLASSES];
+    int limit_faults = 0;
+    int region_faults = 0;
+
     // statistics
     longint clock = 0;
     longint payload_sent = 0;
@@ -480,11 +486,7 @@
         else begin
           returned[pool] = 1'b1;
           credits[pool] += int'(payload[151:148]);
-          if (credits[pool] > limit_far[pool]) begin
-            violation($sformatf("raised pool %0d to %0d credits, above its limit %0d", pool, credits[pool],
-                                limit_far[pool]));
-            credits[pool] = limit_far[pool];
-          end
+          check_pool_limit(pool, int'(payload[151:148]));
         end
       end
     endfunction
@@ -516,6 +518,45 @@
       end
     endfunction
 
+    // A grant may bring this end's credits of a pool and its headers of that pool not yet taken
+    // at the far mesh port up to the pool's limit. Headers that a reset may have removed are
+    // left out, so the sum never exceeds the far end's own count. Credits granted past the limit
+    // are kept and used, as a real link end would, so that the region checks see the overrun.
+    function void check_pool_limit(int pool, int amount);
+      int charged = model.charged_pool[send_direction][pool];
+      string what;
+      if (credits[pool] + charged <= limit_far[pool] || limit_passed[pool]) return;
+      limit_passed[pool] = 1'b1;
+      if (credits[pool] > limit_far[pool])
+        what = $sformatf("raised pool %0d (%s) to %0d credits, above its limit %0d", pool, pool_name(pool),
+                         credits[pool], limit_far[pool]);
+      else
+        what = $sformatf("granted %0d credits of pool %0d (%s), so %0d held here and %0d headers not yet taken at its mesh port make %0d, above its limit %0d",
+                         amount, pool, pool_name(pool), credits[pool], charged, credits[pool] + charged, limit_far[pool]);
+      if (limit_faults++ == 0) violation(what);
+      else report($sformatf("far end also %s", what));
+    endfunction
+
+    // Every credit that can target a class, held here, and every header of that class not yet
+    // taken at the far mesh port must fit the class's receive header region.
+    function void check_regions();
+      int charged;
+      int total;
+      string what;
+      for (int c = 0; c < CLASSES; c++) begin
+        charged = model.charged_class[send_direction][c];
+        total = charged + credits[c] + credits[CLASSES + c] + credits[VNA];
+        if (total > RX_HEADER_REGION && !region_passed[c]) begin
+          region_passed[c] = 1'b1;
+          what = $sformatf("granted past the %s receive header region, %0d headers not yet taken at its mesh port and %0d, %0d and %0d credits of pools %0d, %0d and VNA held here make %0d, above its %0d entries",
+                           class_name(c), charged, credits[c], credits[CLASSES + c], credits[VNA], c, CLASSES + c,
+                           total, RX_HEADER_REGION);
+          if (region_faults++ == 0) violation(what);
+          else report($sformatf("far end also %s", what));
+        end
+      end
+    endfunction
+
     // headers of this end that the far end holds or has in flight, by pool
     function void pools_in_use(ref int count[POOLS]);
       foreach (count[p]) count[p] = 0;
@@ -529,6 +570,7 @@
     function void track_urgency();
       int in_use[POOLS];
       bit calm;
+      bit vna_returned;
       for (int k = PICK_LAG - 1; k > 0; k--) credit_history[k] = credit_history[k - 1];
       foreach (credits[p]) credit_history[0][p] = credits[p];
 
@@ -542,8 +584,13 @@
              !(far_waiting && clock - far_waiting_clock < 400) && clock - replay_done_clock > longint'(URGENT_SETTLE) &&
              clock - own_replay_done > longint'(URGENT_SETTLE);
       pools_in_use(in_use);
+
+      // A VNA return also ends the urgency of every VN0 and VN1 pool, because the far end then
+      // counts VNA credits held here, even when this end spends them in the clock they arrive.
+      vna_returned = returned[VNA];
       for (int p = 0; p < POOLS; p++) begin
-        if (calm && !returned[p] && limit_far[p] - credits[p] - in_use[p] > 0 && return_urgent(p, credits))
+        if (calm && !returned[p] && !(p != VNA && vna_returned) && limit_far[p] - credits[p] - in_use[p] > 0 &&
+            return_urgent(p, credits))
           urgent_clocks[p]++;
         else urgent_clocks[p] = 0;
         returned[p] = 1'b0;
@@ -1004,6 +1051,7 @@
         corrupted = 1'b1;
       end
       receive(far_valid, received, corrupted);
+      if (enable) check_regions();
       transmit(valid, flit);
     endfunction
   endclass
--- a/tb/hll_ref_model.sv
+++ b/tb/hll_ref_model.sv
@@ -24,6 +24,12 @@
     int first_open[2];
     bit lossy_window[2];
 
+    // Headers entered and not yet taken at the far mesh port, less those that a reset may have
+    // removed, by pool and by class. For direction 1 these hold a receive header entry or a
+    // credit's worth of room at the block, so the counts never exceed the block's own.
+    int charged_pool[2][POOLS];
+    int charged_class[2][CLASSES];
+
     longint delivered[2];
     longint lines_done[2];
     longint lost[2];
@@ -56,6 +62,19 @@
       return serial;
     endfunction
 
+    function void charge(int direction, int serial, int amount);
+      int pool = header_pool(header[direction][serial]);
+      int cls = header_class(header[direction][serial]);
+      charged_pool[direction][pool] += amount;
+      charged_class[direction][cls] += amount;
+    endfunction
+
+    function void set_lossy(int direction, int serial);
+      if (lossy[direction][serial]) return;
+      if (state[direction][serial] == ENTERED) charge(direction, serial, -1);
+      lossy[direction][serial] = 1'b1;
+    endfunction
+
     function bit known(int direction, header_t value);
       return value[31] == 1'(direction) && int'(value[30:0]) < header[direction].size();
     endfunction
@@ -65,6 +84,7 @@
         state[direction][serial] = ENTERED;
         enter_time[direction][serial] = $time;
         if (lossy_window[direction]) lossy[direction][serial] = 1'b1;
+        else charge(direction, serial, 1);
       end
     endfunction
 
@@ -88,7 +108,7 @@
     endfunction
 
     function void mark_lossy(int direction, int serial);
-      if (open_message(direction, serial)) lossy[direction][serial] = 1'b1;
+      if (open_message(direction, serial)) set_lossy(direction, serial);
     endfunction
 
     // every message entered and not yet complete may be lost or end poisoned
@@ -96,7 +116,7 @@
       int count = 0;
       for (int s = first_open[direction]; s < state[direction].size(); s++) begin
         if (open_message(direction, s) && !lossy[direction][s]) begin
-          lossy[direction][s] = 1'b1;
+          set_lossy(direction, s);
           count++;
         end
       end
@@ -107,7 +127,7 @@
       int count = 0;
       for (int s = first_open[direction]; s < state[direction].size(); s++) begin
         if (open_message(direction, s) && on_link[direction][s] && !lossy[direction][s]) begin
-          lossy[direction][s] = 1'b1;
+          set_lossy(direction, s);
           count++;
         end
       end
@@ -124,7 +144,7 @@
         cls = header_class(header[direction][s]);
         if (state[direction][s] == ENTERED && !on_link[direction][s] && !lossy[direction][s] &&
             marked[cls] < per_class) begin
-          lossy[direction][s] = 1'b1;
+          set_lossy(direction, s);
           marked[cls]++;
           count++;
         end
@@ -215,6 +235,7 @@
         else
           lost[direction]++;
         void'(expect_queue[direction * QUEUE_SLOTS + cls].pop_front());
+        if (state[direction][head] == ENTERED && !lossy[direction][head]) charge(direction, head, -1);
         state[direction][head] = LOST;
       end
       if (expect_queue[direction * QUEUE_SLOTS + cls].size() == 0) begin
@@ -228,6 +249,7 @@
       if (((value ^ header[direction][serial]) & mask) != '0)
         fail($sformatf("%s: header %0d is %h, expected %h", direction_name[direction], serial, value,
                        header[direction][serial]));
+      if (!lossy[direction][serial]) charge(direction, serial, -1);
       delivered[direction]++;
       delivered_vna[direction][serial] = value[43];
       if (carries_line(cls)) begin
--- a/tb/hll_tb_pkg.sv
+++ b/tb/hll_tb_pkg.sv
@@ -36,19 +36,29 @@
   localparam logic [7:0] ADDR_ERR_POISON = 8'h0C;
   localparam logic [7:0] ADDR_ERR_PROTO = 8'h0D;
   localparam logic [7:0] ADDR_CREDIT_LIMIT = 8'h10;
-  localparam logic [31:0] ID_VALUE = 32'h484C4C01;
+  localparam logic [31:0] ID_VALUE = 32'h484C4C02;
+
+  // reset values and the receive header region of each class
+  localparam int LIMIT_VN_RESET = 4;
+  localparam int LIMIT_VNA_RESET = 12;
+  localparam int RETRY_TIMEOUT_RESET = 128;
+  localparam int RX_HEADER_REGION = 21;
 
   // error count of every checker
+  localparam int RUN_ERROR_LIMIT = 10;
   int errors = 0;
-  int error_limit = 10;
+  int error_limit = RUN_ERROR_LIMIT;
+
+  // name of the case that a run is in, put ahead of every line it prints
+  string case_label = "";
 
   function automatic void fail(string message);
     errors++;
-    $display("[%t] ERROR %s", $realtime, message);
+    $display("[%t] ERROR %s%s", $realtime, case_label, message);
   endfunction
 
   function automatic void note(string message);
-    $display("[%t] %s", $realtime, message);
+    $display("[%t] %s%s", $realtime, case_label, message);
   endfunction
 
   // CRC-16, polynomial 0x1021, from payload bit 175 down
@@ -93,6 +103,11 @@
     endcase
   endfunction
 
+  function automatic string pool_name(int pool);
+    if (pool == VNA) return "VNA";
+    return $sformatf("%s VN%0d", class_name(pool % CLASSES), pool / CLASSES);
+  endfunction
+
   // flit fields
   function automatic bit is_sequenced(payload_t payload);
     return !payload[175] || payload[174:172] == TYPE_HDR;
--- a/tb/hobby_ll_tb.sv
+++ b/tb/hobby_ll_tb.sv
@@ -1105,9 +1105,9 @@
     cfg_access(1'b0, ADDR_ID, '0, value, 1'b1);
     if (value !== ID_VALUE) fail($sformatf("ID reads %h in the first access after the register reset", value));
     cfg_expect(ADDR_CTRL, 32'd1, "rate-select flop kept");
-    cfg_expect(ADDR_CREDIT_LIMIT, 32'd4, "credit limit register reset");
-    cfg_expect(ADDR_CREDIT_LIMIT + 8'd12, 32'd12, "VNA limit register reset");
-    cfg_expect(ADDR_RETRY_TIMEOUT, 32'd128, "retry timeout register reset");
+    cfg_expect(ADDR_CREDIT_LIMIT, 32'd2, "credit limit kept through the register reset");
+    cfg_expect(ADDR_CREDIT_LIMIT + 8'd12, 32'd10, "VNA limit kept through the register reset");
+    cfg_expect(ADDR_RETRY_TIMEOUT, 32'd100, "retry timeout kept through the register reset");
     for (logic [7:0] a = ADDR_ERR_CRC; a <= ADDR_ERR_PROTO; a++) cfg_expect(a, 32'd0, "counter reset");
     cfg_expect(ADDR_STATUS, 32'h9, "link active at rate R");
     link_clocks(600);
@@ -1725,12 +1725,321 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // credit limits and RETRY_TIMEOUT through a reset of one domain
+
+  // values last written, or the reset values after a reset of both domains
+  int limit_written[POOLS];
+  int timeout_written = RETRY_TIMEOUT_RESET;
+  int limit_change[POOLS];
+
+  // Legal limits, every VN0 and VN1 pool below its reset value, 2 + 2 + 17 = 21 for each class
+  localparam int LOW_LIMIT_VN = 2;
+  localparam int LOW_LIMIT_VNA = 17;
+  localparam int LOW_TIMEOUT = 200;
+
+  // A write reaches the link's shadow a few register clocks after its acknowledge. A raised
+  // limit is given to the peer's grant check at once and to the peer's own grants once the
+  // shadow has it, and a lowered one the other way round, so that neither end acts on a limit
+  // that the other has not yet taken.
+  localparam int LIMIT_SETTLE_CLOCKS = 10;
+
+  function automatic void limits_at_reset();
+    for (int p = 0; p < POOLS; p++) begin
+      limit_written[p] = p == VNA ? LIMIT_VNA_RESET : LIMIT_VN_RESET;
+      limit_change[p]++;
+      peer.limit_far[p] = limit_written[p];
+      peer.limit_local[p] = limit_written[p];
+    end
+    timeout_written = RETRY_TIMEOUT_RESET;
+  endfunction
+
+  // The block can take a write and load the shadow before the handshake ends, so the peer's
+  // bounds move before the request rises and the settled values count from the end.
+  task automatic write_limit(int pool, int limit, bit now = 1'b0);
+    logic [31:0] ignored;
+    int change;
+    limit_change[pool]++;
+    change = limit_change[pool];
+    if (limit > peer.limit_far[pool]) peer.limit_far[pool] = limit;
+    if (limit < peer.limit_local[pool]) peer.limit_local[pool] = limit;
+    cfg_access(1'b1, ADDR_CREDIT_LIMIT + 8'(pool), 32'(limit), ignored, now);
+    limit_written[pool] = limit;
+    fork
+      begin
+        cfg_clocks(LIMIT_SETTLE_CLOCKS);
+        if (limit_change[pool] == change) begin
+          peer.limit_far[pool] = limit;
+          peer.limit_local[pool] = limit;
+        end
+      end
+    join_none
+  endtask
+
+  task automatic write_timeout(int timeout, bit now = 1'b0);
+    logic [31:0] ignored;
+    cfg_access(1'b1, ADDR_RETRY_TIMEOUT, 32'(timeout), ignored, now);
+    timeout_written = timeout;
+  endtask
+
+  // Read every CREDIT_LIMIT and RETRY_TIMEOUT back to back, and list every difference from
+  // the values last written in one error
+  task automatic read_back_limits(string what, bit now = 1'b0);
+    logic [31:0] value;
+    string differences = "";
+    for (int p = 0; p < POOLS; p++) begin
+      cfg_access(1'b0, ADDR_CREDIT_LIMIT + 8'(p), '0, value, now || p > 0);
+      if (value !== 32'(limit_written[p]))
+        differences = {differences, $sformatf(", CREDIT_LIMIT %0d reads %0d, written %0d", p, value, limit_written[p])};
+    end
+    cfg_access(1'b0, ADDR_RETRY_TIMEOUT, '0, value, 1'b1);
+    if (value !== 32'(timeout_written))
+      differences = {differences, $sformatf(", RETRY_TIMEOUT reads %0d, written %0d", value, timeout_written)};
+    if (differences != "") fail($sformatf("read-back %s%s", what, differences));
+    else note($sformatf("read-back %s: every limit and RETRY_TIMEOUT as last written", what));
+  endtask
+
+  // Set the low limits before the link starts, VN0 and VN1 pools first
+  task automatic set_low_limits();
+    for (int p = 0; p < POOLS; p++) write_limit(p, p == VNA ? LOW_LIMIT_VNA : LOW_LIMIT_VN);
+    write_timeout(LOW_TIMEOUT);
+    cfg_clocks(LIMIT_SETTLE_CLOCKS);
+    read_back_limits("of the low limits");
+    note($sformatf("limits %0d for every VN0 and VN1 pool and %0d for VNA, RETRY_TIMEOUT %0d", LOW_LIMIT_VN,
+                   LOW_LIMIT_VNA, LOW_TIMEOUT));
+  endtask
+
+  // Hold one class at the receive mesh port so that the peer fills its region up to the
+  // limits, then let it go
+  task automatic fill_region(int cls, int clocks);
+    int total;
+    int most = 0;
+    note($sformatf("%s held at the receive mesh port", class_name(cls)));
+    rx_hold[cls] = 1'b1;
+    repeat (clocks) begin
+      link_clocks(1);
+      total = model.charged_class[1][cls] + peer.credits[cls] + peer.credits[CLASSES + cls] + peer.credits[VNA];
+      if (total > most) most = total;
+    end
+    rx_hold[cls] = 1'b0;
+    note($sformatf("%s region held up to %0d headers and credits of its %0d entries, limits %0d, %0d and %0d",
+                   class_name(cls), most, RX_HEADER_REGION, limit_written[cls], limit_written[CLASSES + cls],
+                   limit_written[VNA]));
+  endtask
+
+  // The block repeats an unanswered retry request after the RETRY_TIMEOUT that the link uses
+  task automatic check_live_timeout();
+    note($sformatf("retry request held unanswered, RETRY_TIMEOUT last written %0d", timeout_written));
+    retry_intervals.delete();
+    retry_request_clock = -1;
+    peer.ignore_retry = 1'b1;
+    void'(peer.add_message(0, 1'b0));
+    peer.corrupt_out[HEADER_FLIT]++;
+    check_retry_interval(timeout_written);
+    peer.ignore_retry = 1'b0;
+    link_clocks(400);
+  endtask
+
+  task automatic start_low_limits();
+    set_low_limits();
+    bring_up();
+    wait_granted();
+    start_traffic();
+    link_clocks(500 + $urandom_range(50));
+  endtask
+
+  // The live timeout is measured on a quiet link, then DRS is held at the receive mesh port
+  // under traffic for the region check, and every credit must come back
+  task automatic finish_low_limits();
+    drain();
+    check_live_timeout();
+    start_traffic();
+    fill_region(3, 600);
+    link_clocks(300);
+    finish_traffic();
+  endtask
+
+  task automatic register_reset_alone();
+    note("rst_cfg_n asserted in mid-traffic");
+    rst_cfg_n = 1'b0;
+    cfg_clocks(20);
+    rst_cfg_n = 1'b1;
+  endtask
+
+  task automatic run_limits_cfg();
+    start_low_limits();
+    @(negedge clk_cfg);
+    register_reset_alone();
+    note($sformatf("rst_cfg_n released, VNA limit written to %0d in the same clock", LOW_LIMIT_VNA));
+    write_limit(VNA, LOW_LIMIT_VNA, 1'b1);
+    read_back_limits("after the register reset and the VNA write", 1'b1);
+    finish_low_limits();
+    if (peer.far_inits != 0) fail("link re-initialized across the register reset");
+  endtask
+
+  // The VNA write is acknowledged while the shadows still take the RETRY_TIMEOUT write before
+  // it, so its transfer waits, and the register reset asserts in the clock after its
+  // handshake ends.
+  task automatic run_limits_cfg_pending();
+    start_low_limits();
+    @(negedge clk_cfg);
+    write_timeout(180, 1'b1);
+    write_limit(VNA, 13, 1'b1);
+    note("VNA limit lowered to 13 behind a RETRY_TIMEOUT write of 180, its transfer still waiting");
+    register_reset_alone();
+    note("rst_cfg_n released, limit of pool 3 raised to 6 in the same clock");
+    write_limit(3, 6, 1'b1);
+    read_back_limits("after a register reset with the VNA write in flight", 1'b1);
+    finish_low_limits();
+    if (peer.far_inits != 0) fail("link re-initialized across the register reset");
+  endtask
+
+  // Assert rst_lnk_n, and rst_cfg_n with it for a reset of both, in mid-traffic. The lines
+  // owed on the receive mesh port must arrive poisoned.
+  task automatic link_reset_begin(bit both);
+    int marked;
+    @(negedge clk_cfg);
+    note(both ? "rst_lnk_n and rst_cfg_n asserted in mid-traffic" : "rst_lnk_n asserted in mid-traffic");
+    rst_lnk_n = 1'b0;
+    if (both) begin
+      rst_cfg_n = 1'b0;
+      limits_at_reset();
+    end
+    owed_at_reset = model.line_queue[1];
+    cut_line = -1;
+    if (rx_beat == 1) cut_line = owed_at_reset.pop_front();
+    marked = model.mark_lossy_open(0) + model.mark_lossy_open(1);
+    note($sformatf("%0d messages in flight may be removed", marked));
+    check_quiet_now(1'b1, "rst_lnk_n");
+    cfg_clocks(20);
+  endtask
+
+  task automatic link_reset_end();
+    wait_active();
+    link_clocks(1500);
+    if (cut_line >= 0) fail($sformatf("line of header %0d cut by the link reset never completed", cut_line));
+    if (owed_at_reset.size() > 0)
+      fail($sformatf("%0d lines owed at the link reset never delivered", owed_at_reset.size()));
+  endtask
+
+  task automatic run_limits_link();
+    start_low_limits();
+    link_reset_begin(1'b0);
+    rst_lnk_n = 1'b1;
+    note("rst_lnk_n released, VNA limit lowered to 15 in the same clock");
+    write_limit(VNA, 15, 1'b1);
+    read_back_limits("after the link reset", 1'b1);
+    link_reset_end();
+    finish_low_limits();
+  endtask
+
+  // After a reset of both the limits start again from their reset values
+  task automatic run_limits_both();
+    start_low_limits();
+    link_reset_begin(1'b1);
+    rst_lnk_n = 1'b1;
+    rst_cfg_n = 1'b1;
+    note("rst_lnk_n and rst_cfg_n released, limit of pool 3 raised to 5 in the same clock");
+    write_limit(3, 5, 1'b1);
+    read_back_limits("after the reset of both", 1'b1);
+    link_reset_end();
+    finish_low_limits();
+  endtask
+
+  // ---------------------------------------------------------------------
+  // cases folded into a run
+
+  // Start a case as a run starts, from a reset of every domain with a new model and peer.
+  // A stopped case can leave traffic running, so the mesh stop drops what it holds in the
+  // same step as the model goes.
+  task automatic restart_bench();
+    // stop traffic and hold every domain in reset
+    peer_feed = 1'b0;
+    tx_feed = 1'b0;
+    rst_lnk_n = 1'b0;
+    rst_mesh_n = 1'b0;
+    rst_cfg_n = 1'b0;
+    cfg_req = 1'b0;
+    cfg_write = 1'b0;
+
+    // empty the mesh stop
+    foreach (tx_pending[c]) tx_pending[c].delete();
+    tx_lines.delete();
+    tx_line_time.delete();
+    tx_beat = 0;
+    tx_header_on = 1'b0;
+    tx_data_on = 1'b0;
+    tx_blind = 1'b0;
+    tx_blind_class = -1;
+    tx_data_delay = 0;
+    tx_header_idle = 0;
+    tx_data_idle = 0;
+    rx_hold = '{default: 1'b0};
+    rx_hold_data = 1'b0;
+    rx_idle = 0;
+    rx_beat = 0;
+    rx_poison = 1'b0;
+
+    // clear what the checks of earlier steps left
+    owed_at_reset.delete();
+    cut_line = -1;
+    check_free_grants = 1'b0;
+    over_granted = '{default: 1'b0};
+    retry_request_clock = -1;
+    retry_intervals.delete();
+    release_mesh_clock = -1;
+    release_serial = -1;
+    release_header_clock = -1;
+    release_line_clock = -1;
+
+    // start again with a new model and peer
+    model = new();
+    peer = new("peer", model, 1);
+    limits_at_reset();
+    reset_all();
+  endtask
+
+  // A case has the error limit of a run of its own. One that reaches it is stopped, and the
+  // run goes on with the next case. The run's own limit is moved well past the case's,
+  // because one check can report a dozen errors in the same clock.
+  task automatic run_case(string name);
+    int errors_before = errors;
+    int case_limit;
+    bit finished = 1'b0;
+    note($sformatf("%s: case %s starts from a reset of every domain", test_name, name));
+    restart_bench();
+    case_label = $sformatf("%s: case %s: ", test_name, name);
+    case_limit = errors + RUN_ERROR_LIMIT;
+    error_limit = case_limit + 5 * RUN_ERROR_LIMIT;
+    fork
+      begin
+        case (name)
+          "limits_cfg": run_limits_cfg();
+          "limits_cfg_pending": run_limits_cfg_pending();
+          "limits_link": run_limits_link();
+          "limits_both": run_limits_both();
+          default: fail($sformatf("unknown case %s", name));
+        endcase
+        finished = 1'b1;
+      end
+      while (errors < case_limit) mesh_clocks(1);
+    join_any
+    disable fork;
+    case_label = "";
+    if (!finished)
+      note($sformatf("%s: case %s stopped after %0d errors", test_name, name, errors - errors_before));
+    else if (errors > errors_before)
+      note($sformatf("%s: case %s failed with %0d errors", test_name, name, errors - errors_before));
+    else note($sformatf("%s: case %s passed", test_name, name));
+  endtask
+
+  // ---------------------------------------------------------------------
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     $timeformat(-9, 3, " ns", 0);
     model = new();
     peer = new("peer", model, 1);
+    limits_at_reset();
     $display("run %s, link period %0.4f ns", test_name, period_f);
     reset_all();
     case (test_name)
@@ -1738,9 +2047,17 @@
       "burst": run_burst();
       "ack": run_ack();
       "crc": run_crc();
-      "reset_link": run_reset_link();
+      "reset_link": begin
+        run_reset_link();
+        run_case("limits_link");
+        run_case("limits_both");
+      end
       "reset_mesh": run_reset_mesh();
-      "reset_cfg": run_reset_cfg();
+      "reset_cfg": begin
+        run_reset_cfg();
+        run_case("limits_cfg");
+        run_case("limits_cfg_pending");
+      end
       "credits": run_credits();
       "rate": run_rate();
       "registers": run_registers();
