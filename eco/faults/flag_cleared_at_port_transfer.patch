# deliberate test bug: the empty-tile flag follows the words transferred at the port instead of
# the words accepted, so a marker accepted behind a quad that is still
# held in the output register is flagged empty
diff -u a/build/metal_eco/src/rtl/quad_out.sv b/build/metal_eco/src/rtl/quad_out.sv
--- a/build/metal_eco/src/rtl/quad_out.sv
+++ b/build/metal_eco/src/rtl/quad_out.sv
@@ -56,8 +56,8 @@
     always_ff @(posedge clk) begin
         if (reset_q) begin
             tile_empty_q <= 1'b1;
-        end else if (accept) begin
-            tile_empty_q <= window_data[63];
+        end else if (out_valid_q & quad_ready) begin
+            tile_empty_q <= out_data_q[63];
         end
     end
 
