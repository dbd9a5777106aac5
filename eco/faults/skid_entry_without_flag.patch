# deliberate test bug: the skid entry takes the window's word without bit 62, so a marker
# that waits in the second entry loses its empty flag
diff -u a/build/metal_eco/src/rtl/quad_out.sv b/build/metal_eco/src/rtl/quad_out.sv
--- a/build/metal_eco/src/rtl/quad_out.sv
+++ b/build/metal_eco/src/rtl/quad_out.sv
@@ -103,7 +103,7 @@
 
     always_ff @(posedge clk) begin
         if (accept & ~out_free) begin
-            skid_data_q <= window_word;
+            skid_data_q <= window_data;
         end
     end
 
