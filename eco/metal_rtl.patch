# ============================================================================
# metal_rtl.patch  Refused-key flag and identifier of the metal revision
# ============================================================================
--- a/rtl/mie.sv
+++ b/rtl/mie.sv
@@ -131,6 +131,7 @@
   logic [1:0]  map_req_rdata;
 
   logic        status_idle;
+  logic        result_key_refused;
   logic        bridge_pready;
 
   mie_apb u_apb (
@@ -187,7 +188,8 @@
     .map_req_done       (map_req_done),
     .map_req_refused    (map_req_refused),
     .map_req_rdata      (map_req_rdata),
-    .status_idle        (status_idle)
+    .status_idle        (status_idle),
+    .result_key_refused (result_key_refused)
   );
 
   // ==========================================================================
@@ -638,6 +640,10 @@
     end
   end
 
+  // A result with status key leaving at either port
+  assign result_key_refused = (mac_valid && mac_ready && mac_status == mie_pkg::STATUS_KEY)
+                              || (vfy_valid && vfy_ready && vfy_status == mie_pkg::STATUS_KEY);
+
   // Chains are stitched after placement
   assign scan_out = 16'd0;
 
--- a/rtl/mie_regs.sv
+++ b/rtl/mie_regs.sv
@@ -39,14 +39,16 @@
   input  logic            map_req_refused,
   input  logic [1:0]      map_req_rdata,
 
-  input  logic            status_idle
+  input  logic            status_idle,
+
+  input  logic            result_key_refused
 );
 
   // ==========================================================================
   // Register map
   // ==========================================================================
 
-  localparam logic [31:0] ID_VALUE = 32'h4D49_4502;
+  localparam logic [31:0] ID_VALUE = 32'h4D49_4503;
 
   localparam logic [9:0] WORD_ID             = 10'h000;
   localparam logic [9:0] WORD_CTRL           = 10'h001;
@@ -206,6 +208,26 @@
   assign key_req_data = {key_data_high, key_data_low};
 
   // ==========================================================================
+  // Refused-key flag
+  // ==========================================================================
+
+  // A result transferred on the edge of the clearing write keeps the flag set
+  logic status_key_refused;
+  logic key_refused_clear;
+
+  assign key_refused_clear = write_start && word == WORD_STATUS && bus_wdata[2];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      status_key_refused <= 1'b0;
+    end else if (result_key_refused) begin
+      status_key_refused <= 1'b1;
+    end else if (key_refused_clear) begin
+      status_key_refused <= 1'b0;
+    end
+  end
+
+  // ==========================================================================
   // Read data
   // ==========================================================================
 
@@ -223,6 +245,7 @@
       WORD_STATUS: begin
         read_value[0] = cfg_enable;
         read_value[1] = status_idle;
+        read_value[2] = status_key_refused;
       end
       WORD_MAP_BASE: begin
         read_value[19:0] = cfg_map_base;
