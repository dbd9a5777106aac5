# deliberate test bug: a quad accepted from the window no longer clears the empty-tile flag,
# so every marker is flagged empty
diff -u a/build/metal_eco/src/rtl/quad_out.sv b/build/metal_eco/src/rtl/quad_out.sv
--- a/build/metal_eco/src/rtl/quad_out.sv
+++ b/build/metal_eco/src/rtl/quad_out.sv
@@ -56,8 +56,8 @@
     always_ff @(posedge clk) begin
         if (reset_q) begin
             tile_empty_q <= 1'b1;
-        end else if (accept) begin
-            tile_empty_q <= window_data[63];
+        end else if (accept && window_data[63]) begin
+            tile_empty_q <= 1'b1;
         end
     end
 
