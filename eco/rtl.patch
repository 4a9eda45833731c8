--- a/rtl/hll_pkg.sv
+++ b/rtl/hll_pkg.sv
@@ -82,7 +82,7 @@
   localparam logic [7:0] REG_ERR_POISON = 8'h0C;
   localparam logic [7:0] REG_ERR_PROTO = 8'h0D;
   localparam logic [7:0] REG_CREDIT_LIMIT = 8'h10;
-  localparam logic [31:0] ID_VALUE = 32'h484C4C01;
+  localparam logic [31:0] ID_VALUE = 32'h484C4C02;
   localparam logic [9:0] RETRY_TIMEOUT_RESET = 10'd128;
 
   // CRC-16 (0x1021) over a payload, shifted in from the top bit
--- a/rtl/hll_regs.sv
+++ b/rtl/hll_regs.sv
@@ -173,19 +173,21 @@
     end
   end
 
-  // Write each credit limit through its own gate, which also opens for reset
+  // Write each credit limit through its own gate. The limits, the timeout and the pending
+  // transfer reset only with both domains, like the shadows, so that every register keeps
+  // the live value through a register reset alone and no acknowledged write is lost.
   for (genvar p = 0; p < NUM_POOLS; p++) begin : g_limit
     logic limit_clk;
 
     hll_icg u_icg (
       .clk         (clk_cfg),
-      .enable      (!cfg_rst_n || (limit_write && cfg_addr == REG_CREDIT_LIMIT + 8'(p))),
+      .enable      (!cfg_both_rst_n || (limit_write && cfg_addr == REG_CREDIT_LIMIT + 8'(p))),
       .test_enable (scan_en),
       .clk_out     (limit_clk)
     );
 
     always_ff @(posedge limit_clk) begin
-      if (!cfg_rst_n) begin
+      if (!cfg_both_rst_n) begin
         limit_reg[p] <= (p == POOL_VNA) ? LIMIT_VNA_RESET : LIMIT_VN_RESET;
       end else begin
         limit_reg[p] <= cfg_wdata[LIMIT_W-1:0];
@@ -196,22 +198,22 @@
   // Write the retry timeout
   hll_icg u_timeout_icg (
     .clk         (clk_cfg),
-    .enable      (!cfg_rst_n || timeout_write),
+    .enable      (!cfg_both_rst_n || timeout_write),
     .test_enable (scan_en),
     .clk_out     (timeout_clk)
   );
 
   always_ff @(posedge timeout_clk) begin
-    if (!cfg_rst_n) begin
+    if (!cfg_both_rst_n) begin
       timeout_reg <= RETRY_TIMEOUT_RESET;
     end else begin
       timeout_reg <= cfg_wdata[9:0];
     end
   end
 
-  // Send the limits after a write; a register reset alone starts no transfer, so the shadows keep their values
+  // Send the limits after a write
   always_ff @(posedge clk_cfg) begin
-    if (!cfg_rst_n) begin
+    if (!cfg_both_rst_n) begin
       dirty <= 1'b0;
     end else begin
       dirty <= limit_write | timeout_write | (dirty & ~launch);
