# ==============================================================
# tests.patch   release 1.3 checks of the project, reset from X
# ==============================================================

diff -ruN a/tests/reset_x/tb_reset_x.sv b/tests/reset_x/tb_reset_x.sv
--- a/tests/reset_x/tb_reset_x.sv	2026-12-21 02:10:12.196942596 +0000
+++ b/tests/reset_x/tb_reset_x.sv	2026-12-21 02:10:12.384752446 +0000
@@ -11,6 +11,8 @@
   localparam int  FIRST_RESET = 1;
   localparam int  READY_LOW   = 16;
   localparam int  IDLE_CYCLES = 48;
+  localparam int  MARKER_CYCLES = 40;
+  localparam logic [15:0] MARKER_TILE = 16'hA5C3;
 
   // ==========================================================
   // Design under test
@@ -57,6 +59,7 @@
   int last_cycle;
   int failures [string];
   int data_unknown_cycles = 0;
+  logic marker_seen;
 
   // The first failure of each output is reported in full, the rest counted.
   function automatic void fail(int cycle, string signal, string what);
@@ -120,6 +123,39 @@
       end
     end
 
+    // Release 1.3: the empty-tile flag is reset too, so the marker of a TILE
+    // sent straight after the idle cycles is known and has bit 62 set. Only
+    // the type, tile number and clear depth of the beat are known.
+    @(posedge clk);
+    #(PERIOD_NS / 4.0);
+    tri_valid = 1'b1;
+    tri_data[191:189] = 3'd3;
+    tri_data[39:24] = MARKER_TILE;
+    tri_data[23:0] = 24'hFFFFFF;
+    quad_ready = 1'b1;
+    do begin
+      @(posedge clk);
+      #(PERIOD_NS / 4.0);
+    end while (tri_ready !== 1'b1);
+    tri_valid = 1'b0;
+    marker_seen = 1'b0;
+    for (int cycle = 0; cycle < MARKER_CYCLES && !marker_seen; cycle++) begin
+      if (quad_valid === 1'b1) begin
+        marker_seen = 1'b1;
+        if (quad_data !== {2'b11, 46'd0, MARKER_TILE}) begin
+          fail(last_cycle + cycle, "marker", $sformatf("first marker after reset is %h, %h expected", quad_data,
+               {2'b11, 46'd0, MARKER_TILE}));
+        end
+      end else if (quad_valid !== 1'b0) begin
+        fail(last_cycle + cycle, "quad_valid", $sformatf("quad_valid is %b before the marker", quad_valid));
+      end
+      @(posedge clk);
+      #(PERIOD_NS / 4.0);
+    end
+    if (!marker_seen) begin
+      fail(last_cycle, "marker", $sformatf("no marker within %0d cycles of the TILE", MARKER_CYCLES));
+    end
+
     foreach (failures[signal]) begin
       $display("reset_x: %s wrong in %0d cycles", signal, failures[signal]);
     end
