# ==============================================================
# bench.patch   release 1.3 testbench
# ==============================================================

diff --git a/tb/README.rst b/tb/README.rst
index d263666..b45df50 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -62,7 +62,8 @@ yet. Each transferred word is checked as follows.
    * - Word
      - Rule
    * - tile marker
-     - equals the oldest model word not yet seen, which must be a marker
+     - equals the oldest model word not yet seen, which must be a marker,
+       the empty flag in bit 62 included
    * - quad, each covered pixel
      - coverage and tag equal the oldest fragment due at that pixel
    * - quad, each empty pixel
@@ -124,6 +125,16 @@ triangle sent right behind a triangle that block rejection removes whole must
 take exactly 12 cycles, because no quad of the rejected triangle reaches the
 depth test.
 
+The empty flag of every tile marker is also judged from the east port
+alone. The environment notes whether a quad word was transferred since the
+last marker or since cycle A of the last reset. Cycle A stands for B+2 here
+because no transfer may occur from A+1 to B+1. Bit 62 of a marker must be set
+exactly when no quad word was transferred. Quad words must keep bits 62:54
+clear and markers bits 61:16. The tests of the release 1.3 change (section 3)
+also state the flag that each of their markers must carry, and name the
+triangles that must reach the east port because their TRI0 was held across
+unknown beats.
+
 A run fails on the first twelve errors at the latest, on a watchdog of 40,000
 cycles, and when the west port stalls or the expected words do not arrive
 within 6,000 cycles. A failing run prints ``BENCH FAIL`` with its count of
@@ -215,6 +226,53 @@ the earliest. The needles and the wedge do not catch the two raise-counter
 faults, because their empty blocks keep the counter above zero until L's row
 test.
 
+The release 1.3 change was tried the same way. Each patch in ``eco_faults/``
+puts one fault into the changed lines of ``rtl/tri_in.sv`` or
+``rtl/quad_out.sv`` and applies at the repository's root with ``patch -p1``. The
+table gives the runs that fail with each fault and the first error printed.
+
+.. list-table:: Faults of the release 1.3 change
+   :header-rows: 1
+   :widths: 28 30 42
+
+   * - Patch
+     - Runs failing
+     - First error
+   * - ``flag_reset_clear``
+     - reset, forwarding, compare, review
+     - the first marker after the first reset carries no flag although no
+       quad was sent (``empty_flag_after_reset`` fails on its own too)
+   * - ``flag_not_cleared_by_quad``
+     - all but workload
+     - a marker behind quads carries the flag
+   * - ``skid_entry_without_flag``
+     - random seed 1, stalls, tile_state
+     - an empty marker that waited in the skid entry lost its flag
+       (``empty_flag_skid_entry`` in tile_state)
+   * - ``output_register_without_flag``
+     - all but workload and latency
+     - an empty marker loaded straight into the output register lost its
+       flag
+   * - ``flag_on_quad_words``
+     - all twelve
+     - the first quad of a tile has bit 62 set
+   * - ``flag_cleared_at_port_transfer``
+     - all but workload, latency and compare
+     - a marker accepted before the word ahead of it was transferred
+       carries the wrong flag
+   * - ``unknown_drops_tri0``
+     - random seed 2, stalls, malformed
+     - the quads of a triangle behind an unknown beat are missing
+       (``tri0_then_unknown`` in malformed)
+   * - ``state_keeps_tri0``
+     - malformed
+     - the tag of a TRI0 that a STATE dropped reaches the east port
+       (``tri0_then_state``)
+   * - ``tile_keeps_tri0``
+     - malformed
+     - the tag of a TRI0 that a TILE dropped reaches the east port
+       (``tri0_then_tile``)
+
 2.6 Queue credit
 ----------------
 
@@ -354,8 +412,9 @@ findings of the design review it covers by name, and its figure.
      - ``first_quad_latency``
    * - ``+test=random +seed=1``, ``+seed=2``
      - mixed traffic: triangles of every size, TILE (empty tiles included),
-       STATE, edge-sharing pairs, bursts on one quad, malformed beats, random
-       ``tri_valid`` gaps and random ``quad_ready``
+       STATE, edge-sharing pairs, bursts on one quad, malformed beats, one to
+       three unknown beats inside a triangle, random ``tri_valid`` gaps and
+       random ``quad_ready``
      -
      -
    * - ``+test=stalls +seed=3``
@@ -368,13 +427,15 @@ findings of the design review it covers by name, and its figure.
        merge enable, farthest depths back to their reset values), reset in mid-traffic with
        lengths 1 to 4, reset with the east port stalled, beats offered in
        every cycle across reset, the first beat (TILE, TRI0, STATE) offered
-       from inside the reset and taken in B+2, a held TRI0 dropped by reset
+       from inside the reset and taken in B+2, a held TRI0 dropped by reset,
+       the empty flag of the first marker after a reset
      - R6, R11
      -
    * - ``+test=tile_state``
      - TILE and STATE changes between triangles, empty tiles, markers in
        order, merge enable for each pair of settings, bursts on one quad that
-       exercise the oldest-slot and younger-slot rules
+       exercise the oldest-slot and younger-slot rules, the empty flag of
+       markers back to back, behind failing quads and in the skid entry
      -
      -
    * - ``+test=forwarding``
@@ -408,9 +469,10 @@ findings of the design review it covers by name, and its figure.
      -
    * - ``+test=malformed``
      - every row of the beat-handling table: TRI1 alone, TRI0 after TRI0,
-       TRI0 before TILE, STATE or each unknown type, unknown types alone
-       with payloads that look like other beats, reserved bits set in every
-       beat type, idle cycles between TRI0 and TRI1
+       TRI0 before TILE or STATE, each unknown type between TRI0 and TRI1
+       (the triangle is formed), unknown types alone with payloads that look
+       like other beats, reserved bits set in every beat type, idle cycles
+       between TRI0 and TRI1
      -
      -
    * - ``+test=review``
@@ -575,7 +637,9 @@ cycles between the beats around it.
    * - 12
      - malformed
      - ``mc12_tile_or_unknown_drops_tri0``: TRI0, TILE or an unknown type,
-       TRI1, with and without back-pressure
+       TRI1, with and without back-pressure; from release 1.3 on only the
+       TILE drops the TRI0, and the triangle behind an unknown type must
+       reach the east port
    * - 13
      - reset
      - ``mc13_ready_held_low_at_release``: ``rst_n`` low for one cycle with a
@@ -585,6 +649,64 @@ cycles between the beats around it.
      - ``mc14_ready_cleared_from_rst_n``: ``rst_n`` low for three cycles with
        a TRI0 offered from cycle A+2, taken in B+2
 
+Release 1.3 changed two rules of the Milos-RAST interface specification: an
+unknown beat keeps a held TRI0 (section 4.5), and a tile marker carries the
+empty flag in bit 62 (section 6.2). The tests below check them, each in the
+run that holds traffic of its kind. ``tri0_then_unknown`` and
+``mc12_tile_or_unknown_drops_tri0`` keep their stimulus from release 1.2 and
+now expect the triangle behind an unknown beat to be formed. Every run also
+judges the flag of each marker by the rule of section 2.4, and the random and
+stalls runs place unknown beats inside triangles.
+
+.. list-table:: Release 1.3 tests
+   :header-rows: 1
+   :widths: 34 14 52
+
+   * - Test
+     - Run
+     - Case
+   * - ``unknown_keeps_tri0_pressure``
+     - malformed
+     - TRI0, one unknown beat of each code, TRI1, in four rounds of eight:
+       back to back or with idle cycles, with ``tri_valid`` gaps, under
+       ``quad_ready`` stalls, and behind whole-tile triangles so that
+       ``tri_ready`` falls (the run fails unless it does)
+   * - ``unknown_runs_keep_tri0``
+     - malformed
+     - two to six unknown beats in a row between TRI0 and TRI1, every code,
+       random gaps and ``quad_ready`` high half of the time
+   * - ``unknown_then_tri0_tile_state_drop``
+     - malformed
+     - TRI0, unknown beat, then a second TRI0, a TILE or a STATE, another
+       unknown beat and TRI1: the first TRI0 is dropped, and its tag must
+       not reach the east port
+   * - ``empty_flag_tiles``
+     - tile_state
+     - TILE behind TILE, a tile with quads, a tile whose quads all fail the
+       depth test, a tile holding only dropped beats and a STATE, six
+       markers back to back, tiles of one quad and of two quads at one
+       position
+   * - ``empty_flag_skid_entry``
+     - tile_state
+     - with ``quad_ready`` low the output register holds a quad or a marker
+       and the skid entry the next marker (or a quad between two markers),
+       released at once or in short pulses; the run checks that the port
+       holds the first word
+   * - ``empty_flag_random_stalls``
+     - tile_state
+     - 48 short tiles of visible, failing and dropped items under random
+       ``quad_ready``; fails unless at least eight markers of each flag
+       value are seen
+   * - ``empty_flag_after_reset``
+     - reset
+     - a tile with quads, sent or still in the output buffer and window,
+       then a reset of one to four cycles, a marker (empty), a quad, a
+       marker (not empty) and a marker right behind it (empty)
+   * - ``empty_flag_first_cycle_after_reset``
+     - reset
+     - quads sent or in flight, then a TILE offered from inside the reset
+       and taken in cycle B+2, which must carry the flag
+
 4. Running
 ==========
 
@@ -629,10 +751,12 @@ Two targets of the Makefile build the bench with the queue credit checker
 5. Results
 ==========
 
-The runs below were made on the RTL at the head of the repository, with
-Verilator 5.046. The times are those of the simulation alone. All twelve runs
-together take about 1.6 s, and the bench builds in about 35 s. All twelve
-runs pass.
+The runs below were made on the release 1.3 RTL with Verilator 5.046. The
+times are those of the simulation alone. All twelve runs together take about
+0.7 s, and the bench builds in about 20 s. All twelve runs pass. The reset,
+tile_state and malformed runs are longer than in release 1.2 because of the
+tests of section 3. The random and stalls runs now place unknown beats inside
+triangles, which changes their random streams and their lengths.
 
 .. list-table:: Results
    :header-rows: 1
@@ -643,51 +767,51 @@ runs pass.
      - Result
    * - workload
      - 3,115
-     - 0.12
+     - 0.05
      - pass, ``quad_rate_pct`` 100
    * - latency
      - 7,950
-     - 0.18
+     - 0.09
      - pass, ``first_quad_latency`` 16
    * - random, seed 1
-     - 2,415
-     - 0.09
+     - 2,037
+     - 0.03
      - pass
    * - random, seed 2
      - 2,667
-     - 0.11
+     - 0.04
      - pass
    * - stalls, seed 3
-     - 3,529
-     - 0.06
+     - 3,376
+     - 0.04
      - pass
    * - reset
-     - 4,539
-     - 0.13
+     - 5,243
+     - 0.05
      - pass
    * - tile_state
-     - 2,891
-     - 0.06
+     - 3,919
+     - 0.03
      - pass
    * - forwarding
      - 6,837
-     - 0.12
+     - 0.07
      - pass
    * - compare
      - 4,658
-     - 0.10
+     - 0.04
      - pass
    * - edges
      - 14,075
-     - 0.33
+     - 0.10
      - pass
    * - malformed
-     - 2,457
-     - 0.09
+     - 5,941
+     - 0.04
      - pass
    * - review
      - 18,499
-     - 0.30
+     - 0.12
      - pass
 
 With the scanner's pairs every isolated triangle meets the bound. Of the 192
@@ -790,8 +914,13 @@ exclusion is needed.
 These figures are those of the first RTL freeze. The scanner's pairs changed
 the RTL, so the check draws its mutants anew. On the RTL with pairs it
 catches 30 of 30 over all modules and 20 of 20 in control logic, and the
-runs cover 701 of 701 lines and 265 of 265 branches (run r10). The survivors
-below were drawn on the first freeze and stay listed with their reasoning.
+runs cover 701 of 701 lines and 265 of 265 branches (run r10). On the
+release 1.3 RTL, with the tests of section 3, the check catches 30 of 30 over
+all modules and 20 of 20 in control logic, and the runs cover 706 of 706 lines
+and 268 of 268 branches. None of these mutants lies on a line that release
+1.3 changed, so the faults of section 2.5 stand in for them there. The
+survivors below were drawn on the first freeze and stay listed with their
+reasoning.
 
 .. list-table:: Survivors of the mutant check
    :header-rows: 1
@@ -904,3 +1033,9 @@ queue credit checker of the strict latency targets (section 2.6) sees them. The
 ``quad_ready`` high for a while and is therefore rarely active in the random
 and stalls runs. Scan shift is not exercised here (``scan_en`` is held low),
 and the physical side of R7 and R9 is outside the bench.
+
+Whether a marker waits in the skid entry cannot be seen at the ports.
+``empty_flag_skid_entry`` relies on section 6.4 of the Milos-RAST interface
+specification, by which the window advances until the second entry is full,
+so the second word is in that entry once the port has held the first for 40
+cycles.
diff --git a/tb/milos_rast_bench_pkg.sv b/tb/milos_rast_bench_pkg.sv
index 74eb25d..e33d91d 100644
--- a/tb/milos_rast_bench_pkg.sv
+++ b/tb/milos_rast_bench_pkg.sv
@@ -303,7 +303,7 @@ package milos_rast_bench_pkg;
 
   function automatic string word_text(logic [63:0] word);
     if (word[63])
-      return $sformatf("marker tile %0d (0x%016h)", word[15:0], word);
+      return $sformatf("marker tile %0d%s (0x%016h)", word[15:0], word[62] ? ", empty" : "", word);
     return $sformatf("quad (%0d,%0d) coverage %04h tags %02h %02h %02h %02h (0x%016h)",
                      word[2:0], word[5:3], word[21:6],
                      word[29:22], word[37:30], word[45:38], word[53:46], word);
@@ -725,4 +725,66 @@ package milos_rast_bench_pkg;
     endfunction
   endclass
 
+
+  // ==========================================================
+  // Empty-tile flag by rule
+  // ==========================================================
+
+  typedef struct {
+    int          cycle;
+    logic [63:0] word;
+  } marker_t;
+
+  // Bit 62 of a tile marker is judged from the east port alone: it must be
+  // set exactly when no quad word was transferred since the previous marker
+  // or since the reset. The environment resets the rule at cycle A, which is
+  // equivalent to B+2 because no transfer may occur from A+1 to B+1.
+  class empty_flag_rule;
+    bit        quad_sent;
+    int        empty_markers;
+    int        full_markers;
+    marker_t   markers [$];
+
+    function new();
+      empty_markers = 0;
+      full_markers  = 0;
+      reset();
+    endfunction
+
+    function void reset();
+      quad_sent = 0;
+    endfunction
+
+    function void observe(logic [63:0] word, int cycle);
+      marker_t m;
+      if (!word[63]) begin
+        if (word[62:54] != 0)
+          bench_fail(cycle, $sformatf("quad word with bits 62:54 set: %s", word_text(word)));
+        quad_sent = 1;
+        return;
+      end
+      if (word[61:16] != 0)
+        bench_fail(cycle, $sformatf("tile marker with bits 61:16 set: %s", word_text(word)));
+      if (word[62] == quad_sent)
+        bench_fail(cycle, $sformatf("tile marker %s: empty flag %0d, but %s since the last marker or reset",
+                                    word_text(word), word[62], quad_sent ? "a quad word was sent" : "no quad word was sent"));
+      if (word[62])
+        empty_markers++;
+      else
+        full_markers++;
+      m.cycle = cycle;
+      m.word  = word;
+      markers.push_back(m);
+      quad_sent = 0;
+    endfunction
+
+    // newest marker of a tile number at or after a cycle, -1 when none
+    function int find(int number, int since);
+      for (int i = markers.size() - 1; i >= 0 && markers[i].cycle >= since; i--)
+        if (int'(markers[i].word[15:0]) == (number & 'hFFFF))
+          return i;
+      return -1;
+    endfunction
+  endclass
+
 endpackage
diff --git a/tb/milos_rast_test_pkg.sv b/tb/milos_rast_test_pkg.sv
index 0057c03..db5da6b 100644
--- a/tb/milos_rast_test_pkg.sv
+++ b/tb/milos_rast_test_pkg.sv
@@ -13,12 +13,13 @@ package milos_rast_test_pkg;
 
   class bench_env;
 
-    string       test_name;
-    int          seed;
-    int          cycle_limit;
-    bench_random random;
-    rast_model   model;
-    east_checker scoreboard;
+    string          test_name;
+    int             seed;
+    int             cycle_limit;
+    bench_random    random;
+    rast_model      model;
+    east_checker    scoreboard;
+    empty_flag_rule flags;
 
     // the top triggers this at every rising edge, after the monitor
     event        tick;
@@ -36,6 +37,7 @@ package milos_rast_test_pkg;
       random         = new(longint'(seed));
       model          = new();
       scoreboard     = new(model);
+      flags          = new();
     endfunction
 
     // ==========================================================
@@ -126,6 +128,7 @@ package milos_rast_test_pkg;
     // independent checks on the east stream
     bit          forbidden_tag [256];
     bit          old_tag [256];
+    bit          seen_tag [256];
     bit          collect = 0;
     int          sample_hits [1024];
     bit          box_check [256];
@@ -167,6 +170,7 @@ package milos_rast_test_pkg;
         tag = int'(word[22 + 8*p +: 8]);
         px  = 2 * (quad % 8) + p % 2;
         py  = 2 * (quad / 8) + p / 2;
+        seen_tag[tag] = 1;
         if (forbidden_tag[tag])
           bench_fail(c, $sformatf("tag %0d of a dropped packet at the east port: %s", tag, word_text(word)));
         if (old_tag[tag])
@@ -251,6 +255,7 @@ package milos_rast_test_pkg;
           last_east = c;
           east_words++;
           inspect_word(qd, c);
+          flags.observe(qd, c);
           scoreboard.observe(qd, c, offer_start);
         end
       end
@@ -279,6 +284,7 @@ package milos_rast_test_pkg;
           old_tag[model.fragments[i].tag & 255] = 1;
         model.reset();
         scoreboard.reset();
+        flags.reset();
         first_east = -1;
         last_east  = -1;
       end
@@ -396,6 +402,23 @@ package milos_rast_test_pkg;
       drive_rst = 1'b1;
     endtask
 
+    // a triangle that must have reached the east port
+    function void expect_tag(int tag, string name);
+      if (!seen_tag[tag & 255])
+        bench_fail(cycle, $sformatf("%s: no pixel of tag %0d reached the east port", name, tag & 255));
+    endfunction
+
+    // the empty flag of the newest marker of a tile since a cycle
+    function void expect_marker(int number, bit empty, int since, string name);
+      int index;
+      index = flags.find(number, since);
+      if (index < 0)
+        bench_fail(cycle, $sformatf("%s: no marker of tile %0d since cycle %0d", name, number, since));
+      else if (flags.markers[index].word[62] != empty)
+        bench_fail(cycle, $sformatf("%s: %s in cycle %0d, expected the empty flag %0d", name,
+                                    word_text(flags.markers[index].word), flags.markers[index].cycle, empty));
+    endfunction
+
     int tag_counter = 0;
 
     // tags wrap, so a reused tag leaves the checks of its earlier triangle
@@ -404,6 +427,7 @@ package milos_rast_test_pkg;
       forbidden_tag[tag_counter] = 0;
       old_tag[tag_counter]       = 0;
       box_check[tag_counter]     = 0;
+      seen_tag[tag_counter]      = 0;
       return tag_counter;
     endfunction
 
@@ -467,7 +491,7 @@ package milos_rast_test_pkg;
       end
       else if (pick < triangle_pct + tile_pct + state_pct + pair_pct + burst_pct + malformed_pct) begin
         t = stimulus::random_triangle(random, 1, 8, 0, 'hFFFFFF, next_tag());
-        case (random.range(0, 3))
+        case (random.range(0, 4))
           0: send(stimulus::second_beat(t), gap);
           1: send(stimulus::first_beat(t), gap);
           2: begin
@@ -475,11 +499,21 @@ package milos_rast_test_pkg;
             unknown[191:189] = 3'(random.chance(25) ? 0 : random.range(5, 7));
             send(unknown, gap);
           end
-          default: begin
+          3: begin
             send(stimulus::first_beat(t), gap);
             send(stimulus::first_beat(stimulus::random_triangle(random, 1, 8, 0, 'hFFFFFF, next_tag())), 0);
             send(stimulus::second_beat(t), 0);
           end
+          default: begin
+            // unknown beats inside a triangle
+            send(stimulus::first_beat(t), gap);
+            for (int k = random.range(1, 3); k > 0; k--) begin
+              unknown = random.bits192();
+              unknown[191:189] = 3'(random.chance(25) ? 0 : random.range(5, 7));
+              send(unknown, random.chance(70) ? 0 : random.range(1, gap_max));
+            end
+            send(stimulus::second_beat(t), random.chance(70) ? 0 : random.range(1, gap_max));
+          end
         endcase
       end
       else begin
@@ -1177,6 +1211,74 @@ package milos_rast_test_pkg;
       end
 
       run_model_cases_reset();
+      empty_flag_after_reset();
+    endtask
+
+    task empty_flag_after_reset();
+      int since, base;
+
+      test("empty_flag_after_reset");
+      // quads sent before the reset (even rounds) or still in the output
+      // buffer and window when it starts (odd rounds)
+      for (int i = 0; i < 8; i++) begin
+        base       = 1500 + 4 * i;
+        since      = cycle;
+        ready_mode = i % 2 ? READY_LOW : READY_HIGH;
+        send_tile('hFFFFFF, base);
+        send_triangle(stimulus::cover_box(0, 3 + i, 0, 3, 'h400000, next_tag()));
+        if (i % 2 == 0) begin
+          drain(4);
+          if (!flags.quad_sent)
+            bench_fail(cycle, "empty_flag_after_reset: no quad sent before the reset");
+        end
+        else begin
+          wait_sent();
+          wait_cycles(30);
+        end
+        apply_reset(1 + i % 4);
+        ready_mode = READY_HIGH;
+        if (i < 4)
+          wait_cycles(4);
+        send_tile('hFFFFFF, base + 1);
+        send_triangle(one_quad(i, 7 - i));
+        send_tile('hFFFFFF, base + 2);
+        send_tile('hFFFFFF, base + 3);
+        drain(8);
+        clear_old_tags();
+        expect_marker(base + 1, 1, since, "empty_flag_after_reset, first marker after the reset");
+        expect_marker(base + 2, 0, since, "empty_flag_after_reset, tile with a quad after the reset");
+        expect_marker(base + 3, 1, since, "empty_flag_after_reset, marker behind a marker");
+      end
+
+      test("empty_flag_first_cycle_after_reset");
+      // the TILE offered from inside the reset is taken in cycle B+2
+      for (int i = 0; i < 4; i++) begin
+        base  = 1540 + 4 * i;
+        since = cycle;
+        send_tile('hFFFFFF, base);
+        send_triangle(stimulus::cover_box(4, 7, 4, 7 + i, 'h400000, next_tag()));
+        if (i % 2 == 0)
+          drain(4);
+        else
+          wait_cycles(12);
+        drive_rst = 1'b0;
+        @(tick);
+        send_tile('hFFFFFF, base + 1);
+        if (i >= 2) begin
+          send_triangle(one_quad(i, i));
+          send_tile('hFFFFFF, base + 2);
+        end
+        repeat (i + 1) @(tick);
+        drive_rst = 1'b1;
+        wait_cycles(4);
+        if (beat_at_release != reset_end + 2)
+          bench_fail(cycle, "empty_flag_first_cycle_after_reset: the TILE offered in cycle B+2 was not taken");
+        drain(8);
+        clear_old_tags();
+        expect_marker(base + 1, 1, since, "empty_flag_first_cycle_after_reset, marker taken in B+2");
+        if (i >= 2)
+          expect_marker(base + 2, 0, since, "empty_flag_first_cycle_after_reset, tile with a quad behind it");
+      end
     endtask
 
     function void clear_old_tags();
@@ -1259,6 +1361,167 @@ package milos_rast_test_pkg;
       drain();
 
       run_model_case_issue();
+      empty_flag_tiles();
+      empty_flag_skid_entry();
+      empty_flag_random_stalls();
+    endtask
+
+    // ==========================================================
+    // Empty-tile flag
+    // ==========================================================
+
+    // one quad at position (qx, qy), nearer than every clear depth used here
+    function triangle_t one_quad(int qx, int qy);
+      return stimulus::cover_box(2 * qx, 2 * qx + 1, 2 * qy, 2 * qy + 1, 'h80, next_tag());
+    endfunction
+
+    task empty_flag_tiles();
+      int since;
+
+      test("empty_flag_tiles");
+      ready_mode = READY_HIGH;
+      since      = cycle;
+      send_state(COMPARE_LESS, 1, 1);
+      send_tile('hFFFFFF, 1200);
+      send_tile('hFFFFFF, 1201);
+      send_triangle(stimulus::cover_box(0, 3, 0, 3, 'h400000, next_tag()));
+      send_tile('h000100, 1202);
+
+      // every quad fails LESS against the clear depth 0x100
+      send_triangle(stimulus::cover_box(0, 15, 0, 15, 'h200000, next_tag()));
+      send_triangle(stimulus::random_triangle(random, 4, 24, 'h000200, 'hFFFFFE, next_tag()));
+      send_triangle(stimulus::cover_box(4, 5, 4, 5, 'h000100, next_tag()), 3);
+      send_tile('hFFFFFF, 1203);
+
+      // dropped beats, STATE and a held TRI0 that a TILE drops
+      send(stimulus::second_beat(one_quad(1, 1)));
+      send(unknown_beat(5));
+      send_state(COMPARE_LESS, 1, 1);
+      send(stimulus::first_beat(one_quad(2, 2)));
+      send_tile('hFFFFFF, 1204);
+
+      // markers back to back, with and without idle cycles
+      for (int k = 0; k < 6; k++)
+        send_tile('hFFFFFF, 1205 + k, k % 3 == 2 ? 2 : 0);
+      send_triangle(one_quad(7, 7));
+      send_tile('hFFFFFF, 1211);
+      send_triangle(one_quad(0, 0));
+      send_triangle(one_quad(0, 0));
+      send_tile('hFFFFFF, 1212);
+      drain(8);
+
+      expect_marker(1201, 1, since, "empty_flag_tiles, TILE behind TILE");
+      expect_marker(1202, 0, since, "empty_flag_tiles, tile with quads");
+      expect_marker(1203, 1, since, "empty_flag_tiles, every quad failed the depth test");
+      expect_marker(1204, 1, since, "empty_flag_tiles, dropped beats and STATE only");
+      for (int k = 0; k < 6; k++)
+        expect_marker(1205 + k, 1, since, "empty_flag_tiles, markers back to back");
+      expect_marker(1211, 0, since, "empty_flag_tiles, one quad");
+      expect_marker(1212, 0, since, "empty_flag_tiles, quads at one position");
+    endtask
+
+    // With quad_ready low the output register holds the first word and the
+    // window advances until the second entry is full, so the second word
+    // waits in the skid entry, where its flag was formed before the first
+    // word was transferred.
+    task empty_flag_skid_entry();
+      int          since, base;
+      bit          first_marker;
+      triangle_t   q;
+      logic [63:0] held;
+
+      test("empty_flag_skid_entry");
+      send_state(COMPARE_LESS, 1, 1);
+      for (int i = 0; i < 8; i++) begin
+        base  = 1230 + 4 * i;
+        since = cycle;
+        send_tile('hFFFFFF, base);
+        drain(8);
+        ready_mode = READY_LOW;
+        q = one_quad(i % 8, (3 * i) % 8);
+        case (i % 4)
+          0: begin
+            send_triangle(q);
+            send_tile('hFFFFFF, base + 1);
+          end
+          1: begin
+            send_tile('hFFFFFF, base + 1);
+            send_tile('hFFFFFF, base + 2);
+          end
+          2: begin
+            send_triangle(q);
+            send_tile('hFFFFFF, base + 1);
+            send_tile('hFFFFFF, base + 2);
+          end
+          default: begin
+            send_tile('hFFFFFF, base + 1);
+            send_triangle(q);
+            send_tile('hFFFFFF, base + 2);
+          end
+        endcase
+        wait_sent();
+        wait_cycles(40);
+
+        // the port offers the first word, held
+        held         = previous_quad_data;
+        first_marker = i % 4 == 1 || i % 4 == 3;
+        if (previous_quad_valid !== 1'b1 || held[63] !== first_marker ||
+            (first_marker && int'(held[15:0]) != base + 1) || (!first_marker && int'(held[29:22]) != q.tag))
+          bench_fail(cycle, $sformatf("empty_flag_skid_entry: the port does not hold the first word (valid %0b, %s)",
+                                      previous_quad_valid, word_text(held)));
+
+        // released in one cycle or in short pulses
+        if (i >= 4) begin
+          ready_mode    = READY_RANDOM;
+          ready_percent = 30;
+        end
+        else
+          ready_mode = READY_HIGH;
+        drain(8);
+        ready_mode = READY_HIGH;
+        case (i % 4)
+          0: expect_marker(base + 1, 0, since, "empty_flag_skid_entry, marker behind a held quad");
+          1: begin
+            expect_marker(base + 1, 1, since, "empty_flag_skid_entry, held marker");
+            expect_marker(base + 2, 1, since, "empty_flag_skid_entry, marker behind a held marker");
+          end
+          2: begin
+            expect_marker(base + 1, 0, since, "empty_flag_skid_entry, marker behind a held quad");
+            expect_marker(base + 2, 1, since, "empty_flag_skid_entry, marker behind that marker");
+          end
+          default: begin
+            expect_marker(base + 1, 1, since, "empty_flag_skid_entry, held marker");
+            expect_marker(base + 2, 0, since, "empty_flag_skid_entry, marker behind a quad in the skid entry");
+          end
+        endcase
+      end
+    endtask
+
+    // short tiles of every kind under random quad_ready
+    task empty_flag_random_stalls();
+      int empty_before, full_before;
+
+      test("empty_flag_random_stalls");
+      ready_mode    = READY_RANDOM;
+      ready_percent = 35;
+      empty_before  = flags.empty_markers;
+      full_before   = flags.full_markers;
+      send_state(COMPARE_LESS, 1, 1);
+      for (int i = 0; i < 48; i++) begin
+        send_tile(random.chance(30) ? 'h000100 : 'hFFFFFF, 1300 + i, random.chance(50) ? 0 : random.range(1, 3));
+        for (int k = random.range(0, 3); k > 0; k--)
+          case (random.range(0, 3))
+            0: send_triangle(one_quad(random.range(0, 7), random.range(0, 7)), random.range(0, 2));
+            1: send_triangle(stimulus::random_triangle(random, 1, 12, 'hFFFFFF, 'hFFFFFF, next_tag()));
+            2: send(unknown_beat(kinds[random.range(0, 3)]), random.range(0, 2));
+            default: send_state(COMPARE_LESS, 1, random.chance(50));
+          endcase
+      end
+      drain(8);
+      ready_mode = READY_HIGH;
+      if (flags.empty_markers - empty_before < 8 || flags.full_markers - full_before < 8)
+        bench_fail(cycle, $sformatf("empty_flag_random_stalls: %0d empty and %0d other markers, too few of either",
+                                    flags.empty_markers - empty_before, flags.full_markers - full_before));
     endtask
 
     // ==========================================================
@@ -1901,10 +2164,104 @@ package milos_rast_test_pkg;
       return data;
     endfunction
 
+    int kinds [4] = '{0, 5, 6, 7};
+    int formed [$];
+
+    // every triangle in formed must have reached the east port
+    function void expect_formed(string name);
+      foreach (formed[i])
+        expect_tag(formed[i], name);
+      formed.delete();
+    endfunction
+
+    // unknown beats between TRI0 and TRI1, with gaps, runs and back-pressure
+    task unknown_keeps_tri0();
+      triangle_t t, x, y;
+      int        stalls_before, runs, code;
+
+      test("unknown_keeps_tri0_pressure");
+      // rounds of eight: none, tri_valid gaps, quad_ready stalls, stalls
+      // with a full front end so that tri_ready falls
+      send_state(COMPARE_ALWAYS, 0, 1);
+      for (int round = 0; round < 4; round++) begin
+        ready_mode     = round >= 2 ? READY_BURSTS : READY_HIGH;
+        burst_low_max  = 12;
+        burst_high_max = 4;
+        stalls_before  = west_stalls;
+        for (int i = 0; i < 8; i++) begin
+          int idle_first, idle_second;
+          idle_first  = round == 1 || i >= 4 ? random.range(1, 6) : 0;
+          idle_second = round == 1 || i % 2 ? random.range(1, 6) : 0;
+          if (round == 3)
+            send_triangle(stimulus::cover_box(0, 15, 0, 15, 'h100000, next_tag()));
+          t = stimulus::random_triangle(random, 1, 16, 0, 'hFFFFFE, next_tag());
+          formed.push_back(t.tag);
+          send(stimulus::first_beat(t), round == 1 ? random.range(1, 3) : 0);
+          send(unknown_beat(kinds[i % 4]), idle_first);
+          send(stimulus::second_beat(t), idle_second);
+        end
+        drain(8);
+        if (round == 3 && west_stalls == stalls_before)
+          bench_fail(cycle, "unknown_keeps_tri0_pressure: tri_ready never fell, the case was not reached");
+        expect_formed($sformatf("unknown_keeps_tri0_pressure round %0d", round));
+      end
+
+      test("unknown_runs_keep_tri0");
+      // two to six unknown beats in a row, every code, random gaps and quad_ready
+      ready_mode    = READY_RANDOM;
+      ready_percent = 50;
+      for (int i = 0; i < 16; i++) begin
+        t = stimulus::random_triangle(random, 1, 16, 0, 'hFFFFFE, next_tag());
+        formed.push_back(t.tag);
+        send(stimulus::first_beat(t), random.range(0, 2));
+        runs = random.range(2, 6);
+        for (int k = 0; k < runs; k++) begin
+          code = k < 4 ? kinds[(i + k) % 4] : kinds[random.range(0, 3)];
+          send(unknown_beat(code), random.chance(50) ? 0 : random.range(1, 3));
+        end
+        send(stimulus::second_beat(t), random.chance(50) ? 0 : random.range(1, 3));
+      end
+      drain(8);
+      expect_formed("unknown_runs_keep_tri0");
+
+      test("unknown_then_tri0_tile_state_drop");
+      // a second TRI0, a TILE or a STATE between unknown beats still drops the held TRI0
+      for (int i = 0; i < 12; i++) begin
+        ready_mode = i % 2 ? READY_BURSTS : READY_HIGH;
+        x = doomed(1, 16);
+        send(stimulus::first_beat(x), 0);
+        send(unknown_beat(kinds[i % 4]), i % 3);
+        case (i % 3)
+          0: begin
+            y = stimulus::random_triangle(random, 1, 16, 0, 'hFFFFFE, next_tag());
+            formed.push_back(y.tag);
+            send(stimulus::first_beat(y), 0);
+            send(unknown_beat(kinds[(i + 1) % 4]), 0);
+            send(stimulus::second_beat(y), 0);
+          end
+          1: begin
+            send_tile('hFFFFFF, 1400 + i);
+            send(unknown_beat(kinds[(i + 2) % 4]), 0);
+            send(stimulus::second_beat(x), 0);
+          end
+          default: begin
+            send_state(COMPARE_ALWAYS, 0, i % 2);
+            send(unknown_beat(kinds[(i + 3) % 4]), 0);
+            send(stimulus::second_beat(x), 0);
+          end
+        endcase
+        y = stimulus::random_triangle(random, 1, 16, 0, 'hFFFFFE, next_tag());
+        formed.push_back(y.tag);
+        send_triangle(y);
+      end
+      drain(8);
+      expect_formed("unknown_then_tri0_tile_state_drop");
+      ready_mode = READY_HIGH;
+    endtask
+
     task run_malformed();
       triangle_t    t, u;
       logic [191:0] data, noise;
-      int           kinds [4] = '{0, 5, 6, 7};
 
       ready_mode = READY_HIGH;
       clear_tag_checks();
@@ -1948,15 +2305,22 @@ package milos_rast_test_pkg;
       send_state(COMPARE_LESS, 1, 1);
       drain();
 
+      // ALWAYS without writes, so that every formed triangle sends its quads
       test("tri0_then_unknown");
+      send_state(COMPARE_ALWAYS, 0, 1);
       for (int i = 0; i < 4; i++) begin
-        t = doomed(2, 16);
+        t = stimulus::random_triangle(random, 2, 16, 0, 'hFFFFFE, next_tag());
+        formed.push_back(t.tag);
         send(stimulus::first_beat(t), 0);
         send(unknown_beat(kinds[i]), i);
         send(stimulus::second_beat(t), 0);
         send_triangle(stimulus::random_triangle(random, 2, 16, 0, 'hFFFFFE, next_tag()));
       end
       drain();
+      expect_formed("tri0_then_unknown");
+
+      unknown_keeps_tri0();
+      send_state(COMPARE_LESS, 1, 1);
 
       test("unknown_alone");
       for (int i = 0; i < 16; i++) begin
@@ -2660,12 +3024,20 @@ package milos_rast_test_pkg;
           bench_fail(cycle, "mc11_skid_entry: tri_ready never fell, the case was not reached");
       end
 
+      // From release 1.3 on only the TILE drops x, and x behind an unknown
+      // beat must be sent. ALWAYS without writes makes every quad visible.
       test("mc12_tile_or_unknown_drops_tri0");
+      send_state(COMPARE_ALWAYS, 0, 1);
       for (int i = 0; i < 6; i++) begin
         if (i >= 3)
           for (int k = 0; k < 2; k++)
             send_triangle(stimulus::cover_box(0, 15, 0, 15, 'h100000 + k, next_tag()));
-        x = doomed(1, 8);
+        if (i % 3 == 0)
+          x = doomed(1, 8);
+        else begin
+          x = stimulus::random_triangle(random, 1, 8, 0, 'hFFFFFE, next_tag());
+          formed.push_back(x.tag);
+        end
         send(stimulus::first_beat(x));
         if (i % 3 == 0)
           send_tile('hFFFFFF, 110 + i);
@@ -2675,6 +3047,8 @@ package milos_rast_test_pkg;
         send_triangle(stimulus::random_triangle(random, 1, 8, 0, 'hFFFFFE, next_tag()));
         drain(8);
       end
+      expect_formed("mc12_tile_or_unknown_drops_tri0");
+      send_state(COMPARE_LESS, 1, 1);
     endtask
 
     // cases 13 and 14: beats offered across short resets
