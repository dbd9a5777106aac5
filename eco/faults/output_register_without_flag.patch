# deliberate test bug: the output register takes the window's word without bit 62 when the
# skid entry is empty, so only markers that waited in the skid entry carry the flag
diff -u a/build/metal_eco/src/rtl/quad_out.sv b/build/metal_eco/src/rtl/quad_out.sv
--- a/build/metal_eco/src/rtl/quad_out.sv
+++ b/build/metal_eco/src/rtl/quad_out.sv
@@ -82,7 +82,7 @@
             if (skid_valid_q) begin
                 out_data_q <= skid_data_q;
             end else begin
-                out_data_q <= window_word;
+                out_data_q <= window_data;
             end
         end
     end
