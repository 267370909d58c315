diff --git a/rtl/top/ibwt_reg_if.v b/rtl/top/ibwt_reg_if.v
index e4677d9..5f86811 100644
--- a/rtl/top/ibwt_reg_if.v
+++ b/rtl/top/ibwt_reg_if.v
@@ -1,8 +1,9 @@
-// The clk_reg side of the register port. A request passes two flops before
-// it leaves for the core, so a clk_reg reset, which needs two cycles to get
-// through its synchronizer, always catches a request raised after rst_reg_n
-// rose before the core can see it. The address, direction and write data are
-// captured with the first flop and held while it is set.
+// The clk_reg side of the register port. A request passes three flops before
+// it leaves for the core. The clk_reg reset needs two cycles to get through its
+// synchronizer, so it clears a request first seen at the edge where rst_reg_n
+// is first seen low before that request reaches the core. The address,
+// direction and write data are captured with the first flop and held while it
+// is set.
 
 module ibwt_reg_if (
   input  wire        clk_reg,
@@ -46,14 +47,17 @@ module ibwt_reg_if (
 
   // request
   reg request_early;
+  reg request_middle;
 
   always @(posedge clk_reg) begin
     if (reg_reset) begin
-      request_early <= 1'b0;
-      request       <= 1'b0;
+      request_early  <= 1'b0;
+      request_middle <= 1'b0;
+      request        <= 1'b0;
     end else begin
-      request_early <= reg_req && armed;
-      request       <= request_early && armed;
+      request_early  <= reg_req && armed;
+      request_middle <= request_early && armed;
+      request        <= request_middle;
     end
   end
 
