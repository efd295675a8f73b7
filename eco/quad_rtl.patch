# ============================================================================
# quad_rtl.patch  RTL changes of the four-lane derivative
# ============================================================================
--- a/rtl/mie.sv
+++ b/rtl/mie.sv
@@ -3,7 +3,7 @@
 // ============================================================================
 
 module mie #(
-  parameter int LANES = 3
+  parameter int LANES = 4
 ) (
   input  logic         core_clk,
   input  logic         core_rst_n,
