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
