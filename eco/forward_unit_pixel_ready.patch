diff --git a/rtl/forward_unit.sv b/rtl/forward_unit.sv
--- a/rtl/forward_unit.sv
+++ b/rtl/forward_unit.sv
@@ -46,6 +46,7 @@
   logic               sample_step;
   logic [6:0]         sample_count;
   logic [6:0]         line_count;
+  logic               frame_complete;
   logic [6:0]         column_offset;
   logic [6:0]         row_offset;
   logic [6:0]         carrier_index;
@@ -90,9 +91,12 @@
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
@@ -145,16 +149,20 @@
   end
 
   // PIXEL READY
-  // Pixels are taken by count, never stalled, so pixel_ready falls only after
-  // the frame's 16,384th pixel, in the second cycle after it at the port. A
-  // sender that sees pixel_ready through its own register therefore has no
-  // pixel of the frame left to send when it falls. It rises with
-  // spectrum_done and stays high through an abort.
+  // The frame control counts a pixel a cycle after its transfer, from the
+  // boundary register, so the frame's 16,384th pixel is recognized at the
+  // port: it follows 16,383 pixels counted with the one in the boundary
+  // register. pixel_ready falls in the next cycle, and in the first cycle of
+  // a reset by core_rst_n itself. It rises with spectrum_done and stays high
+  // through an abort.
+  assign frame_complete = pixel_valid && pixel_ready && !frame_abort_q && line_count == 7'd127
+    && (pixel_valid_q ? sample_count == 7'd126 : sample_count == 7'd127);
+
   always_ff @(posedge core_clk) begin
     if (reset)
       pixel_ready <= 1'b0;
     else
-      pixel_ready <= state_next == IDLE || state_next == ROW;
+      pixel_ready <= core_rst_n && (state_next == IDLE || state_next == ROW) && !frame_complete;
   end
 
   // SAMPLE AND LINE COUNTS
