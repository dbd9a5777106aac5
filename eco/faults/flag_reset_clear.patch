# deliberate test bug: the empty-tile flag resets to 0, so the first marker after a reset
# is flagged only when the tile before the reset ended on a marker
diff -u a/build/metal_eco/src/rtl/quad_out.sv b/build/metal_eco/src/rtl/quad_out.sv
--- a/build/metal_eco/src/rtl/quad_out.sv
+++ b/build/metal_eco/src/rtl/quad_out.sv
@@ -55,7 +55,7 @@
     // entries, so a quad accepted here is a quad sent east.
     always_ff @(posedge clk) begin
         if (reset_q) begin
-            tile_empty_q <= 1'b1;
+            tile_empty_q <= 1'b0;
         end else if (accept) begin
             tile_empty_q <= window_data[63];
         end
