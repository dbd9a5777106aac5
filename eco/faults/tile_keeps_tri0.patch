# deliberate test bug: a TILE beat keeps a held TRI0 as an unknown beat does
diff -u a/build/metal_eco/src/rtl/tri_in.sv b/build/metal_eco/src/rtl/tri_in.sv
--- a/build/metal_eco/src/rtl/tri_in.sv
+++ b/build/metal_eco/src/rtl/tri_in.sv
@@ -92,7 +92,7 @@
     always_ff @(posedge clk) begin
         if (reset_q) begin
             tri0_held_q <= 1'b0;
-        end else if (pop && !head_unknown) begin
+        end else if (pop && !head_unknown && !head_tile) begin
             tri0_held_q <= head_tri0;
         end
     end
