# ==============================================================
# model.patch   release 1.3 reference model and its own cases
# ==============================================================

diff --git a/model/README.rst b/model/README.rst
index 1ba0a0c..7359cbc 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -20,6 +20,14 @@ quad in the block with the west column first), and the depth buffer is written
 as each quad passes. Only quads that hold a covered sample are counted, and
 only quads with a passing sample produce a word.
 
+The packet-sequence rules are those of release 1.3. An unknown beat (codes 0,
+5, 6 and 7) is dropped and leaves a held TRI0 in place, whereas a second TRI0,
+a TILE, a STATE and a reset still drop it. Each tile marker carries the empty
+flag in bit 62. The model sets it when no quad word was produced since the
+previous marker or since the last reset. Merging only packs quads and never
+changes whether a tile sent one, so the flag of the unmerged stream is also
+the flag expected at the east port.
+
 The package compiles in Verilator with ``-Wall`` and uses classes, queues and
 ``longint`` only, with no DPI and no file access.
 
@@ -84,12 +92,17 @@ The package provides the types, functions and class members below.
    * - ``rast_model::held_tri0``
      - function
      - 1 while a TRI0 is held
+   * - ``rast_model::tile_empty``
+     - bit
+     - empty flag of the next tile marker, set by reset and by a marker,
+       cleared by a quad word
 
 Further functions are public. ``triangle_from_beats`` decodes a TRI0 and TRI1
 pair, and ``triangle_fields`` wraps a triangle to its field widths.
 ``edge_value``, ``depth_numerator``, ``depth_round`` and ``quad_coverage``
 give the intermediate values of coverage and depth. ``quad_word`` and
-``tile_marker_word`` build output words, ``quad_in_order`` gives the quad
+``tile_marker_word`` build output words (the latter with the empty flag as an
+optional second argument), ``quad_in_order`` gives the quad
 address at a position of the depth-test order, and ``depth_passes`` applies a
 compare function. Every coverage and depth function first wraps the triangle to
 its field widths, so it agrees with what the beats carry.
diff --git a/model/milos_rast_model_pkg.sv b/model/milos_rast_model_pkg.sv
index 75a0f9f..87bd785 100644
--- a/model/milos_rast_model_pkg.sv
+++ b/model/milos_rast_model_pkg.sv
@@ -235,10 +235,11 @@ package milos_rast_model_pkg;
     return word;
   endfunction
 
-  function automatic logic [63:0] tile_marker_word(int tile_number);
+  function automatic logic [63:0] tile_marker_word(int tile_number, bit empty = 0);
     logic [63:0] word;
     word        = '0;
     word[15:0]  = 16'(tile_number);
+    word[62]    = empty;
     word[63]    = 1'b1;
     return word;
   endfunction
@@ -519,6 +520,7 @@ package milos_rast_model_pkg;
 
     bit          holding;
     logic [191:0] held_beat;
+    bit          tile_empty;
 
     function new();
       reset();
@@ -535,6 +537,7 @@ package milos_rast_model_pkg;
       merge_enable  = 1;
       holding       = 0;
       held_beat     = '0;
+      tile_empty    = 1;
       clear(DEPTH_MAX);
     endfunction
 
@@ -559,7 +562,8 @@ package milos_rast_model_pkg;
         TYPE_TILE: begin
           holding = 0;
           clear(field_unsigned(data, 0, 24));
-          words.push_back(tile_marker_word(field_unsigned(data, 24, 16)));
+          words.push_back(tile_marker_word(field_unsigned(data, 24, 16), tile_empty));
+          tile_empty = 1;
           tiles++;
         end
         TYPE_STATE: begin
@@ -568,8 +572,8 @@ package milos_rast_model_pkg;
           write_enable = data[3];
           merge_enable = data[4];
         end
-        default:
-          holding = 0;
+        // unknown codes are dropped and keep a held TRI0
+        default: ;
       endcase
     endfunction
 
@@ -626,6 +630,7 @@ package milos_rast_model_pkg;
           fragments.push_back(fragment);
         end
         words.push_back(quad_word(quad, passed, tags));
+        tile_empty = 0;
       end
     endfunction
 
diff --git a/tests/cases/model_selftest.sv b/tests/cases/model_selftest.sv
index b1e06fc..6afdfdb 100644
--- a/tests/cases/model_selftest.sv
+++ b/tests/cases/model_selftest.sv
@@ -543,7 +543,8 @@ module model_selftest;
     model.beat(tile_beat('hFFFFFF, 1));
     model.beat(tile_beat(5, 2));
     check_value(model.words.size(), 387, "two markers");
-    check(model.words[386] == 64'h8000_0000_0000_0002, "second marker word");
+    check(model.words[385] == 64'h8000_0000_0000_0001, "first marker behind quads is not empty");
+    check(model.words[386] == 64'hC000_0000_0000_0002, "second marker word, empty flag set");
     check_value(model.depth(5, 5), 5, "last clear wins");
     count = model.tiles;
     check_value(count, 3, "TILE count");
@@ -621,7 +622,7 @@ module model_selftest;
     check_value(model.compare, COMPARE_GREATER, "STATE applied after the drop");
     model.beat(state_beat(COMPARE_LESS, 1, 1));
 
-    // unknown types, without and with a held TRI0
+    // unknown types with nothing held
     for (int code = 0; code < 8; code++) begin
       if (code >= 1 && code <= 4)
         continue;
@@ -629,11 +630,8 @@ module model_selftest;
       data[191:189] = 3'(code);
       model.beat(data);
       check_value(model.words.size(), 3, $sformatf("unknown type %0d alone dropped", code));
-      model.beat(tri0_beat(t));
-      model.beat(data);
-      check_value(model.held_tri0(), 0, $sformatf("unknown type %0d drops the TRI0", code));
-      model.beat(tri1_beat(t));
-      check_value(model.triangles, 2, $sformatf("TRI1 after unknown type %0d dropped", code));
+      check_value(model.held_tri0(), 0, $sformatf("unknown type %0d alone holds nothing", code));
+      check_value(model.triangles, 2, $sformatf("unknown type %0d alone forms nothing", code));
     end
     check_value(model.words.size(), 3, "unknown types send nothing");
     check_value(model.depth(0, 0), 'hFFFFFF, "unknown types leave the depth");
@@ -673,6 +671,188 @@ module model_selftest;
     check_value(model.write_enable, 0, "reserved STATE bits ignored, write enable");
   endtask
 
+  // ==========================================================
+  // Unknown beats between TRI0 and TRI1
+  // ==========================================================
+
+  function automatic logic [191:0] unknown_like(logic [191:0] data, int code);
+    data[191:189] = 3'(code);
+    return data;
+  endfunction
+
+  task automatic unknown_beats_keep_tri0();
+    rast_model    model;
+    triangle_t    t;
+    triangle_t    u;
+    int           codes [4] = '{0, 5, 6, 7};
+    // quad 0 with tag 11 and quad 63 with tag 22, every sample covered
+    logic [63:0]  quad_t = 64'h0002_C2C2_C2FF_FFC0;
+    logic [63:0]  quad_u = 64'h0005_8585_85BF_FFFF;
+
+    t       = open_triangle(11);
+    t.x_max = 1;
+    t.y_max = 1;
+    u       = open_triangle(22);
+    u.x_min = 14;
+    u.y_min = 14;
+    check(quad_word(0, 16'hFFFF, '{11, 11, 11, 11}) == quad_t, "hand-worked quad 0, tag 11");
+    check(quad_word(63, 16'hFFFF, '{22, 22, 22, 22}) == quad_u, "hand-worked quad 63, tag 22");
+
+    // ALWAYS without writes, so every formed triangle sends its quad
+    model = new();
+    model.beat(state_beat(COMPARE_ALWAYS, 0, 1));
+
+    // each code alone between the beats
+    for (int i = 0; i < 4; i++) begin
+      model.beat(tri0_beat(t));
+      model.beat(unknown_like(tri1_beat(u), codes[i]));
+      check_value(model.held_tri0(), 1, $sformatf("unknown type %0d keeps the TRI0", codes[i]));
+      check_value(model.words.size(), i, $sformatf("unknown type %0d sends nothing", codes[i]));
+      model.beat(tri1_beat(t));
+      check_value(model.triangles, i + 1, $sformatf("TRI1 after unknown type %0d forms the triangle", codes[i]));
+      check_value(model.held_tri0(), 0, $sformatf("TRI1 after unknown type %0d releases the TRI0", codes[i]));
+      check(model.words[i] == quad_t, $sformatf("triangle over unknown type %0d is the held TRI0's", codes[i]));
+    end
+
+    // four unknown beats in a row, one with a TRI0 payload of the other triangle
+    model.beat(tri0_beat(u));
+    model.beat(unknown_like(tri0_beat(t), 0));
+    model.beat(unknown_like(tile_beat(0, 1), 5));
+    model.beat(unknown_like(state_beat(COMPARE_NEVER, 1, 0), 6));
+    model.beat(unknown_like(tri1_beat(t), 7));
+    check_value(model.held_tri0(), 1, "four unknown beats keep the TRI0");
+    model.beat(tri1_beat(u));
+    check_value(model.triangles, 5, "triangle formed over four unknown beats");
+    check(model.words[4] == quad_u, "triangle over four unknown beats has quad 63, tag 22");
+    check_value(model.compare, COMPARE_ALWAYS, "unknown STATE-like beat leaves the compare");
+    check_value(model.depth(63, 0), 'hFFFFFF, "unknown TILE-like beat leaves the depth");
+    check_value(model.tiles, 0, "unknown TILE-like beat sends no marker");
+
+    // a second TRI0 still replaces the held one across unknown beats
+    model.beat(tri0_beat(t));
+    model.beat(unknown_like(tri1_beat(t), 6));
+    model.beat(tri0_beat(u));
+    model.beat(unknown_like(tri1_beat(t), 0));
+    model.beat(tri1_beat(t));
+    check_value(model.triangles, 6, "second TRI0 across unknown beats forms one triangle");
+    check(model.words[5] == quad_u, "second TRI0 across unknown beats gives tag 22");
+
+    // TILE and STATE still drop it
+    model.beat(tri0_beat(t));
+    model.beat(unknown_like(tri1_beat(t), 5));
+    model.beat(tile_beat('hFFFFFF, 4));
+    check_value(model.held_tri0(), 0, "TILE after an unknown beat drops the TRI0");
+    model.beat(unknown_like(tri1_beat(t), 7));
+    model.beat(tri1_beat(t));
+    check_value(model.triangles, 6, "TRI1 after TILE and unknown beat dropped");
+    check_value(model.words.size(), 7, "only the marker after TILE");
+    model.beat(tri0_beat(t));
+    model.beat(unknown_like(tri1_beat(t), 7));
+    model.beat(state_beat(COMPARE_ALWAYS, 0, 1));
+    check_value(model.held_tri0(), 0, "STATE after an unknown beat drops the TRI0");
+    model.beat(unknown_like(tri1_beat(t), 0));
+    model.beat(tri1_beat(t));
+    check_value(model.triangles, 6, "TRI1 after STATE and unknown beat dropped");
+    check_value(model.words.size(), 7, "nothing after STATE");
+
+    // a lone TRI1 after unknown beats is still dropped
+    model.beat(unknown_like(tri0_beat(t), 5));
+    model.beat(tri1_beat(t));
+    check_value(model.triangles, 6, "TRI1 behind an unknown TRI0-like beat dropped");
+
+    // reset still drops it
+    model.beat(tri0_beat(t));
+    model.beat(unknown_like(tri1_beat(t), 6));
+    model.reset();
+    model.beat(unknown_like(tri1_beat(t), 6));
+    model.beat(tri1_beat(t));
+    check_value(model.triangles, 0, "TRI1 after reset and unknown beat dropped");
+  endtask
+
+  // ==========================================================
+  // Empty-tile flag of the tile marker
+  // ==========================================================
+
+  task automatic empty_tile_flag();
+    rast_model model;
+    triangle_t t;
+    triangle_t u;
+
+    check(tile_marker_word(3) == 64'h8000_0000_0000_0003, "marker word without the flag");
+    check(tile_marker_word('hFFFF, 1) == 64'hC000_0000_0000_FFFF, "marker word with the flag");
+
+    t       = open_triangle(11);
+    t.x_max = 1;
+    t.y_max = 1;
+    t.z0    = 256 * 'h20;
+    u       = open_triangle(22);
+    u.z0    = 256 * 'h20;
+
+    // first marker after reset, nothing sent since
+    model = new();
+    model.beat(tile_beat('hFFFFFF, 5));
+    check(model.words[0] == 64'hC000_0000_0000_0005, "marker right after reset is empty");
+
+    // a tile with a quad
+    model.beat(tri0_beat(t));
+    model.beat(tri1_beat(t));
+    model.beat(tile_beat('hFFFFFF, 6));
+    check_value(model.words.size(), 3, "one quad between the markers");
+    check(model.words[2] == 64'h8000_0000_0000_0006, "marker behind a quad is not empty");
+
+    // TILE directly behind TILE
+    model.beat(tile_beat(16, 7));
+    check(model.words[3] == 64'hC000_0000_0000_0007, "marker behind a marker is empty");
+
+    // every quad fails LESS: depth 0x20 against the clear depth 0x10
+    model.beat(tri0_beat(t));
+    model.beat(tri1_beat(t));
+    model.beat(tri0_beat(u));
+    model.beat(tri1_beat(u));
+    check_value(model.covered_quads, 66, "failing triangles reach the depth test");
+    check_value(model.words.size(), 4, "failing triangles send nothing");
+    model.beat(tile_beat('hFFFFFF, 8));
+    check(model.words[4] == 64'hC000_0000_0000_0008, "tile whose quads all fail is empty");
+
+    // dropped and configuration beats send no quad
+    model.beat(state_beat(COMPARE_ALWAYS, 1, 0));
+    model.beat(tri1_beat(t));
+    model.beat(unknown_like(tri1_beat(t), 7));
+    model.beat(tri0_beat(t));
+    model.beat(tile_beat('hFFFFFF, 9));
+    check(model.words[5] == 64'hC000_0000_0000_0009, "STATE, dropped and unknown beats leave the tile empty");
+
+    // the flag clears on the first quad and stays clear, merging off or not
+    model.beat(tri0_beat(u));
+    model.beat(tri1_beat(u));
+    model.beat(state_beat(COMPARE_ALWAYS, 1, 1));
+    model.beat(tri0_beat(t));
+    model.beat(tri1_beat(t));
+    check_value(model.words.size(), 71, "64 and one quads");
+    model.beat(tile_beat(0, 'hABCD));
+    check(model.words[71] == 64'h8000_0000_0000_ABCD, "marker behind 65 quads is not empty");
+    for (int i = 0; i < model.words.size(); i++)
+      if (!model.words[i][63])
+        check_value(model.words[i][62:54], 0, $sformatf("quad word %0d bits 62:54", i));
+
+    // quads before a reset do not count
+    model.beat(tri0_beat(t));
+    model.beat(tri1_beat(t));
+    check_value(model.words.size(), 73, "quad before the reset");
+    model.reset();
+    model.beat(tile_beat('hFFFFFF, 'h1234));
+    check_value(model.words.size(), 1, "marker alone after the reset");
+    check(model.words[0] == 64'hC000_0000_0000_1234, "first marker after a reset in mid-tile is empty");
+
+    // reset with the flag already clear and a TILE pending in the next tile
+    model.beat(tri0_beat(t));
+    model.beat(tri1_beat(t));
+    model.beat(tile_beat('hFFFFFF, 'h1235));
+    model.beat(tile_beat('hFFFFFF, 'h1236));
+    check(model.words[2] == 64'h8000_0000_0000_1235, "marker behind the quad after reset");
+    check(model.words[3] == 64'hC000_0000_0000_1236, "next marker directly behind it is empty");
+  endtask
+
   // ==========================================================
   // Quad order
   // ==========================================================
@@ -1014,6 +1194,8 @@ module model_selftest;
     compare_functions();
     tiles_and_states();
     packet_sequence();
+    unknown_beats_keep_tri0();
+    empty_tile_flag();
     quad_order();
     setup();
     random_triangles();
