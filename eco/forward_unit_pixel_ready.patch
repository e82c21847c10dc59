diff --git a/rtl/forward_unit.sv b/rtl/forward_unit.sv
index d392a1b..0c0d466 100644
--- a/rtl/forward_unit.sv
+++ b/rtl/forward_unit.sv
@@ -90,9 +90,12 @@ module forward_unit (
   assign scan_out = '0;
 
   // BOUNDARY INPUTS
+  // A pixel counts only in a cycle in which pixel_ready is 1. pixel_ready
+  // stays 0 for two cycles after the reset ends, while the logic already runs
+  // from the second.
   always_ff @(posedge core_clk) begin
     reset <= !core_rst_n;
-    pixel_valid_q <= pixel_valid;
+    pixel_valid_q <= pixel_valid && pixel_ready;
     pixel_data_q <= pixel_data;
     pixel_first_q <= pixel_first;
     frame_abort_q <= frame_abort;
