diff --git a/rtl/hll_pkg.sv b/rtl/hll_pkg.sv
index 0ad62e0..48a1080 100644
--- a/rtl/hll_pkg.sv
+++ b/rtl/hll_pkg.sv
@@ -82,7 +82,7 @@ package hll_pkg;
   localparam logic [7:0] REG_ERR_POISON = 8'h0C;
   localparam logic [7:0] REG_ERR_PROTO = 8'h0D;
   localparam logic [7:0] REG_CREDIT_LIMIT = 8'h10;
-  localparam logic [31:0] ID_VALUE = 32'h484C4C02;
+  localparam logic [31:0] ID_VALUE = 32'h484C4C03;
   localparam logic [9:0] RETRY_TIMEOUT_RESET = 10'd128;
 
   // CRC-16 (0x1021) over a payload, shifted in from the top bit
diff --git a/rtl/hll_regs.sv b/rtl/hll_regs.sv
index c4b644a..4862b5c 100644
--- a/rtl/hll_regs.sv
+++ b/rtl/hll_regs.sv
@@ -71,6 +71,7 @@ module hll_regs
 
   // register port
   logic access;
+  logic ack_q;
   logic write_strobe;
   logic limit_write;
   logic timeout_write;
@@ -143,17 +144,20 @@ module hll_regs
   logic [2:0] status_seen;
 
   // Acknowledge one access per request, four-phase
-  assign access = cfg_req & ~cfg_ack;
+  assign access = cfg_req & ~ack_q;
   assign write_strobe = access & cfg_write;
 
   always_ff @(posedge clk_cfg) begin
     if (!cfg_rst_n) begin
-      cfg_ack <= 1'b0;
+      ack_q <= 1'b0;
     end else begin
-      cfg_ack <= cfg_req;
+      ack_q <= cfg_req;
     end
   end
 
+  // Drop the acknowledge as soon as the register reset asserts
+  assign cfg_ack = ack_q & cfg_rst_n;
+
   // Decode the writes
   assign limit_write = write_strobe & (cfg_addr >= REG_CREDIT_LIMIT) & (cfg_addr < REG_CREDIT_LIMIT + 8'(NUM_POOLS));
   assign timeout_write = write_strobe & (cfg_addr == REG_RETRY_TIMEOUT);
diff --git a/rtl/hll_reset_sync.sv b/rtl/hll_reset_sync.sv
index 1ad3128..d610163 100644
--- a/rtl/hll_reset_sync.sv
+++ b/rtl/hll_reset_sync.sv
@@ -2,6 +2,7 @@
 module hll_reset_sync (
   input  logic clk,
   input  logic rst_in_n,
+  input  logic rst_other_n,
   input  logic test_mode,
   output logic rst_out_n
 );
@@ -9,18 +10,19 @@ module hll_reset_sync (
   logic reset_stage1;
   logic reset_stage2;
 
-  // Assert asynchronously, release on the second clock edge
+  // Assert asynchronously with the own reset, release on the second clock edge. The reset of
+  // another domain is sampled as data, so it asserts the output at an edge of this clock.
   always_ff @(posedge clk or negedge rst_in_n) begin
     if (!rst_in_n) begin
       reset_stage1 <= 1'b0;
       reset_stage2 <= 1'b0;
     end else begin
-      reset_stage1 <= 1'b1;
+      reset_stage1 <= rst_other_n;
       reset_stage2 <= reset_stage1;
     end
   end
 
   // Bypass in test mode so scan controls the reset
-  assign rst_out_n = test_mode ? rst_in_n : reset_stage2;
+  assign rst_out_n = test_mode ? (rst_in_n & rst_other_n) : reset_stage2;
 
 endmodule
diff --git a/rtl/hll_retry.sv b/rtl/hll_retry.sv
index 113db7f..2dc279d 100644
--- a/rtl/hll_retry.sv
+++ b/rtl/hll_retry.sv
@@ -6,6 +6,7 @@ module hll_retry
   input  logic                 rst_n,
   input  logic                 active,
   input  logic                 clear,
+  input  logic [9:0]           retry_timeout,
 
   // from the receive path
   input  logic                 rx_ack_valid,
@@ -69,6 +70,11 @@ module hll_retry
   logic read_issue;
   logic write;
   logic [SEQ_W-1:0] mem_addr;
+  logic [9:0] stall_clocks;
+  logic ack_moved;
+  logic stall_replay;
+  logic replay_request;
+  logic [SEQ_W-1:0] replay_from;
 
   // Test acknowledges and requests against the window
   assign sent_span = next_seq - oldest;
@@ -79,6 +85,27 @@ module hll_retry
 
   assign issued_plus = issued + 1'b1;
 
+  // Replay from the oldest flit when the acknowledge has stood still for RETRY_TIMEOUT clocks
+  // with flits unacknowledged. A lost flit that no other sequenced flit follows is otherwise
+  // never detected by the receiver.
+  assign ack_moved = (rx_ack_valid && ack_ok && (rx_ack != oldest)) || (rx_retry_req_valid && request_ok);
+  assign stall_replay = active && (state == REPLAY_IDLE) && (sent_span != '0) && !ack_moved &&
+                        (stall_clocks >= retry_timeout);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear || !active) begin
+      stall_clocks <= '0;
+    end else if (ack_moved || stall_replay || (state != REPLAY_IDLE) || (sent_span == '0)) begin
+      stall_clocks <= '0;
+    end else if (stall_clocks != '1) begin
+      stall_clocks <= stall_clocks + 1'b1;
+    end
+  end
+
+  // A RETRY_REQ in the window, or the stall, starts a replay
+  assign replay_request = (rx_retry_req_valid && request_ok) || stall_replay;
+  assign replay_from = (rx_retry_req_valid && request_ok) ? rx_retry_req_seq : oldest;
+
   // Move the window and count sequenced flits
   always_ff @(posedge clk) begin
     if (!rst_n || clear) begin
@@ -124,10 +151,10 @@ module hll_retry
       start_delay <= '0;
       replay_first <= '0;
       read_end <= '0;
-    end else if (rx_retry_req_valid && request_ok) begin
+    end else if (replay_request) begin
       state <= REPLAY_START;
       start_delay <= 2'd2;
-      replay_first <= rx_retry_req_seq;
+      replay_first <= replay_from;
     end else begin
       case (state)
         REPLAY_START: begin
@@ -168,8 +195,8 @@ module hll_retry
       read_ptr <= '0;
       read_addr <= '0;
       read_valid <= 1'b0;
-    end else if (rx_retry_req_valid && request_ok) begin
-      read_ptr <= rx_retry_req_seq;
+    end else if (replay_request) begin
+      read_ptr <= replay_from;
       read_valid <= 1'b0;
     end else begin
       if (replay_miss) begin
@@ -223,7 +250,7 @@ module hll_retry
       ev_lost_count <= '0;
       ev_proto <= 1'b0;
     end else begin
-      ev_replay <= active & rx_retry_req_valid & request_ok;
+      ev_replay <= active & replay_request;
       ev_lost_valid <= clear;
       ev_lost_count <= 9'(sent_span) + 9'(pipe_seq);
       ev_proto <= active & ((rx_ack_valid & ~ack_ok) | (rx_retry_req_valid & ~request_ok));
diff --git a/rtl/hll_rx_front.sv b/rtl/hll_rx_front.sv
index fd882d0..c7f511c 100644
--- a/rtl/hll_rx_front.sv
+++ b/rtl/hll_rx_front.sv
@@ -6,6 +6,7 @@ module hll_rx_front
   input  logic                   rst_n,
   input  logic                   peer_reset,
   input  logic [9:0]             retry_timeout,
+  input  logic                   tx_retry_taken,
 
   // PHY receive
   input  logic                   phy_rx_valid,
@@ -111,6 +112,7 @@ module hll_rx_front
   logic quiet;
   logic seen;
   logic [9:0] wait_clocks;
+  logic request_unsent;
   logic window_valid;
   logic [SEQ_W-1:0] window_end;
 
@@ -161,7 +163,7 @@ module hll_rx_front
 
   assign enter_wait = error && !rx_retry_wait;
   assign leave_wait = rx_retry_wait && unseq_used && is_replay_start;
-  assign retry_due = rx_retry_wait && !leave_wait && (wait_clocks >= retry_timeout);
+  assign retry_due = rx_retry_wait && !leave_wait && !request_unsent && !rx_retry_send && (wait_clocks >= retry_timeout);
 
   // sequence, seed and state
   always_ff @(posedge clk) begin
@@ -215,7 +217,21 @@ module hll_rx_front
     end
   end
 
-  // quiet time and retry timeout
+  // A request is unsent from its raise until the packer takes it into a slot
+  always_ff @(posedge clk) begin
+    if (!rst_n || peer_reset) begin
+      request_unsent <= 1'b0;
+    end
+    else if (rx_retry_send) begin
+      request_unsent <= 1'b1;
+    end
+    else if (tx_retry_taken) begin
+      request_unsent <= 1'b0;
+    end
+  end
+
+  // Quiet time, then the repeat timer. The timer holds while a request waits for a slot
+  // and restarts when the packer takes it, so repeats leave RETRY_TIMEOUT apart.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       wait_clocks <= '0;
@@ -230,10 +246,10 @@ module hll_rx_front
       if (quiet) begin
         wait_clocks <= wait_clocks + 1'b1;
       end
-      else if (enter_wait || retry_due) begin
+      else if (tx_retry_taken) begin
         wait_clocks <= 10'd1;
       end
-      else if (rx_retry_wait && (wait_clocks != '1)) begin
+      else if (rx_retry_wait && !request_unsent && (wait_clocks != '1)) begin
         wait_clocks <= wait_clocks + 1'b1;
       end
     end
diff --git a/rtl/hll_rx_path.sv b/rtl/hll_rx_path.sv
index ffaa139..e13d8dd 100644
--- a/rtl/hll_rx_path.sv
+++ b/rtl/hll_rx_path.sv
@@ -29,6 +29,7 @@ module hll_rx_path
   output logic                   rx_free_valid,
   output logic [3:0]             rx_free_pool,
   output logic                   rx_retry_wait,
+  input  logic                   tx_retry_taken,
 
   // register shadow and event
   input  logic [9:0]             retry_timeout,
@@ -89,6 +90,7 @@ module hll_rx_path
     .rst_n               (rst_n),
     .peer_reset          (peer_reset),
     .retry_timeout       (retry_timeout),
+    .tx_retry_taken      (tx_retry_taken),
     .phy_rx_valid        (phy_rx_valid),
     .phy_rx_flit         (phy_rx_flit),
     .in_valid            (in_valid),
diff --git a/rtl/hll_tx_pack.sv b/rtl/hll_tx_pack.sv
index ba2b3b6..f46ed05 100644
--- a/rtl/hll_tx_pack.sv
+++ b/rtl/hll_tx_pack.sv
@@ -164,6 +164,7 @@ module hll_tx_pack
   logic poison;
   logic [CHUNK_W-1:0] chunk_data;
   logic [15:0] control_field;
+  logic [2:0] slot_type;
   logic [PAYLOAD_W-1:0] payload;
 
   // ---------------------------------------------------------------- pick
@@ -506,9 +507,12 @@ module hll_tx_pack
     end
   end
 
-  // Fill an empty slot with the control flit that is due
+  // Fill an empty slot with the control flit that is due. A slot that is not used carries a
+  // NULL payload, so no stale RETRY_REQ waits in the stages while the link is in INIT.
+  assign slot_type = control_used ? control_type : TYPE_NULL;
+
   always_comb begin
-    case (control_type)
+    case (slot_type)
       TYPE_RETRY_REQ: control_field = {8'd0, ack};
       TYPE_REPLAY_START: control_field = {replay_end, replay_first};
       default: control_field = '0;
@@ -525,7 +529,7 @@ module hll_tx_pack
                  asm_return ? asm_pool : 4'd0, asm_return ? asm_count : 4'd0, 4'd0,
                  asm_slot[0], asm_slot[1], asm_slot[2]};
     end else begin
-      payload = {1'b1, control_type, 3'b000, 4'd0, 1'b1, ack, 12'd0, 128'd0, control_field};
+      payload = {1'b1, slot_type, 3'b000, 4'd0, 1'b1, ack, 12'd0, 128'd0, control_field};
     end
   end
 
diff --git a/rtl/hll_tx_path.sv b/rtl/hll_tx_path.sv
index c0ae59e..8617670 100644
--- a/rtl/hll_tx_path.sv
+++ b/rtl/hll_tx_path.sv
@@ -35,6 +35,9 @@ module hll_tx_path
   input  logic [NUM_POOLS-1:0][LIMIT_W-1:0] credit_limit,
   input  logic [9:0]                    retry_timeout,
 
+  // RETRY_REQ taken into a slot
+  output logic                          tx_retry_taken,
+
   // events and status
   output logic                          ev_retry_sent,
   output logic                          ev_replay,
@@ -252,11 +255,14 @@ module hll_tx_path
   assign pipe_seq = 3'(asm_pipe_seq) + 3'(term_pending);
 
   // sequence numbers, retry buffer and replay
+  assign tx_retry_taken = asm_retry_req;
+
   hll_retry u_retry (
     .clk                (clk),
     .rst_n              (rst_n),
     .active             (active),
     .clear              (peer_reset),
+    .retry_timeout      (retry_timeout),
     .rx_ack_valid       (rx_ack_valid),
     .rx_ack             (rx_ack),
     .rx_retry_req_valid (rx_retry_req_valid),
diff --git a/rtl/hobby_ll.sv b/rtl/hobby_ll.sv
index 60056c5..22d950c 100644
--- a/rtl/hobby_ll.sv
+++ b/rtl/hobby_ll.sv
@@ -97,18 +97,15 @@ module hobby_ll
   logic queue_mesh_rst_n;
   logic both_lnk_rst_n;
   logic both_cfg_rst_n;
-  logic queue_rst_raw_n;
   logic both_rst_raw_n;
 
-  // A queue is in reset while either of its domains is
-  assign queue_rst_raw_n = rst_lnk_n & rst_mesh_n;
-
   // Rate select and link shadows reset only while link and register resets are both asserted
   assign both_rst_raw_n = rst_lnk_n | rst_cfg_n;
 
   hll_reset_sync u_lnk_rst_sync (
     .clk         (clk_lnk),
     .rst_in_n    (rst_lnk_n),
+    .rst_other_n (1'b1),
     .test_mode   (test_mode),
     .rst_out_n   (lnk_rst_n)
   );
@@ -116,6 +113,7 @@ module hobby_ll
   hll_reset_sync u_mesh_rst_sync (
     .clk         (clk_mesh_root),
     .rst_in_n    (rst_mesh_n),
+    .rst_other_n (1'b1),
     .test_mode   (test_mode),
     .rst_out_n   (mesh_rst_n)
   );
@@ -123,20 +121,25 @@ module hobby_ll
   hll_reset_sync u_cfg_rst_sync (
     .clk         (clk_cfg_root),
     .rst_in_n    (rst_cfg_n),
+    .rst_other_n (1'b1),
     .test_mode   (test_mode),
     .rst_out_n   (cfg_rst_n)
   );
 
+  // A queue is in reset while either of its domains is. Each side takes the other domain's reset
+  // through two flops of its own clock, because its logic outlives that reset.
   hll_reset_sync u_queue_lnk_rst_sync (
     .clk         (clk_lnk),
-    .rst_in_n    (queue_rst_raw_n),
+    .rst_in_n    (rst_lnk_n),
+    .rst_other_n (rst_mesh_n),
     .test_mode   (test_mode),
     .rst_out_n   (queue_lnk_rst_n)
   );
 
   hll_reset_sync u_queue_mesh_rst_sync (
     .clk         (clk_mesh_root),
-    .rst_in_n    (queue_rst_raw_n),
+    .rst_in_n    (rst_mesh_n),
+    .rst_other_n (rst_lnk_n),
     .test_mode   (test_mode),
     .rst_out_n   (queue_mesh_rst_n)
   );
@@ -144,6 +147,7 @@ module hobby_ll
   hll_reset_sync u_both_lnk_rst_sync (
     .clk         (clk_lnk),
     .rst_in_n    (both_rst_raw_n),
+    .rst_other_n (1'b1),
     .test_mode   (test_mode),
     .rst_out_n   (both_lnk_rst_n)
   );
@@ -151,6 +155,7 @@ module hobby_ll
   hll_reset_sync u_both_cfg_rst_sync (
     .clk         (clk_cfg_root),
     .rst_in_n    (both_rst_raw_n),
+    .rst_other_n (1'b1),
     .test_mode   (test_mode),
     .rst_out_n   (both_cfg_rst_n)
   );
@@ -158,6 +163,7 @@ module hobby_ll
   // link-side signals between receive and transmit
   logic [SEQ_W-1:0] rx_expected;
   logic rx_retry_send;
+  logic tx_retry_taken;
   logic rx_ack_valid;
   logic [SEQ_W-1:0] rx_ack;
   logic rx_cr_valid;
@@ -267,6 +273,7 @@ module hobby_ll
     .rx_free_valid       (rx_free_valid),
     .rx_free_pool        (rx_free_pool),
     .rx_retry_wait       (rx_retry_wait),
+    .tx_retry_taken      (tx_retry_taken),
     .retry_timeout       (retry_timeout),
     .ev_crc_err          (ev_crc_err),
     .hq_wr_valid         (rxq_wr_valid),
@@ -309,6 +316,7 @@ module hobby_ll
     .rx_free_pool        (rx_free_pool),
     .credit_limit        (credit_limit),
     .retry_timeout       (retry_timeout),
+    .tx_retry_taken      (tx_retry_taken),
     .ev_retry_sent       (ev_retry_sent),
     .ev_replay           (ev_replay),
     .ev_lost_valid       (ev_lost_valid),
