# ==============================================================
# rtl.patch   release 1.3 RTL change, beats and empty tiles
# ==============================================================

diff -ruN base/rtl/quad_out.sv rtlwc/rtl/quad_out.sv
--- base/rtl/quad_out.sv	2026-12-21 01:54:12.075651386 +0000
+++ rtlwc/rtl/quad_out.sv	2026-12-21 01:54:24.753763540 +0000
@@ -24,9 +24,15 @@
     logic        skid_valid_q;
     logic [63:0] skid_data_q;
 
+    logic        tile_empty_q;
+
     logic        port_reset;
     logic        out_free;
     logic        accept;
+    logic [63:0] window_word;
+    /* verilator lint_off UNUSEDSIGNAL */
+    logic        unused_window_bit;
+    /* verilator lint_on UNUSEDSIGNAL */
 
     // ------------------------------------------------------------
     // Handshakes
@@ -42,6 +48,24 @@
     assign port_reset = ~rst_n | reset_early_q | reset_q;
 
     // ------------------------------------------------------------
+    // Empty-tile flag
+    // ------------------------------------------------------------
+
+    // Words leave in the order they are accepted, and a reset clears both
+    // entries, so a quad accepted here is a quad sent east.
+    always_ff @(posedge clk) begin
+        if (reset_q) begin
+            tile_empty_q <= 1'b1;
+        end else if (accept) begin
+            tile_empty_q <= window_data[63];
+        end
+    end
+
+    // bit 62 of a word from the window is always zero
+    assign window_word       = {window_data[63], window_data[63] & tile_empty_q, window_data[61:0]};
+    assign unused_window_bit = window_data[62];
+
+    // ------------------------------------------------------------
     // Output register
     // ------------------------------------------------------------
 
@@ -58,7 +82,7 @@
             if (skid_valid_q) begin
                 out_data_q <= skid_data_q;
             end else begin
-                out_data_q <= window_data;
+                out_data_q <= window_word;
             end
         end
     end
@@ -79,7 +103,7 @@
 
     always_ff @(posedge clk) begin
         if (accept & ~out_free) begin
-            skid_data_q <= window_data;
+            skid_data_q <= window_word;
         end
     end
 
diff -ruN base/rtl/tri_in.sv rtlwc/rtl/tri_in.sv
--- base/rtl/tri_in.sv	2026-12-21 01:54:12.075867931 +0000
+++ rtlwc/rtl/tri_in.sv	2026-12-21 01:54:14.765986999 +0000
@@ -88,10 +88,11 @@
     // TRI0 holding register
     // ------------------------------------------------------------
 
+    // An unknown beat is popped but leaves a held TRI0 in place.
     always_ff @(posedge clk) begin
         if (reset_q) begin
             tri0_held_q <= 1'b0;
-        end else if (pop) begin
+        end else if (pop && !head_unknown) begin
             tri0_held_q <= head_tri0;
         end
     end
