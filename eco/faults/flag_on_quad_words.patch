# deliberate test bug: bit 62 carries the empty-tile flag on every word, quads included,
# so the first quad of a tile has a reserved bit set
diff -u a/build/metal_eco/src/rtl/quad_out.sv b/build/metal_eco/src/rtl/quad_out.sv
--- a/build/metal_eco/src/rtl/quad_out.sv
+++ b/build/metal_eco/src/rtl/quad_out.sv
@@ -62,7 +62,7 @@
     end
 
     // bit 62 of a word from the window is always zero
-    assign window_word       = {window_data[63], window_data[63] & tile_empty_q, window_data[61:0]};
+    assign window_word       = {window_data[63], tile_empty_q, window_data[61:0]};
     assign unused_window_bit = window_data[62];
 
     // ------------------------------------------------------------
