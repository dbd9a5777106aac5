// ============================================================
// milos_rast_test_pkg.sv   testbench environment and tests
// ============================================================

package milos_rast_test_pkg;

  import milos_rast_model_pkg::*;
  import milos_rast_bench_pkg::*;

  localparam int LATENCY_LIMIT   = 16;
  localparam int LATENCY_NOMINAL = 12;
  localparam int RATE_LIMIT_PCT  = 95;
  localparam int RATE_WINDOW     = 100;

  // triangle shapes of the window streams
  localparam int WINDOW_FIXED          = 0;
  localparam int WINDOW_RANDOM         = 1;
  localparam int WINDOW_SLIVER         = 2;
  localparam int WINDOW_RANDOM_SLIVERS = 3;
  localparam int WINDOW_WEDGE          = 4;
  localparam int WINDOW_CREDIT         = 5;
  localparam int WINDOW_FAR_SLIVER     = 6;
  localparam int WINDOW_PAIR_GROWN     = 7;
  localparam int WINDOW_PAIR_OWN       = 8;

  class bench_env;

    string          test_name;
    int             seed;
    int             cycle_limit;
    bench_random    random;
    rast_model      model;
    east_checker    scoreboard;
    empty_flag_rule flags;

    // the top triggers this at every rising edge, after the monitor
    event        tick;

    // port values for the cycle that starts at the edge
    bit           drive_rst = 1'b0;
    bit           drive_tri_valid = 1'b0;
    logic [191:0] drive_tri_data = '0;
    bit           drive_quad_ready = 1'b0;

    function new(string test_name, int seed);
      this.test_name = test_name;
      this.seed      = seed;
      cycle_limit    = 40000;
      random         = new(longint'(seed));
      model          = new();
      scoreboard     = new(model);
      flags          = new();
    endfunction

    // ==========================================================
    // West driver
    // ==========================================================

    typedef struct {
      logic [191:0] data;
      int           gap;
    } beat_t;

    beat_t beats [$];
    bit    offering = 0;
    bit    junk_data = 0;

    function void send(logic [191:0] data, int gap = 0);
      beat_t b;
      b.data = data;
      b.gap  = gap;
      beats.push_back(b);
    endfunction

    function void send_triangle(triangle_t t, int gap = 0, int gap_second = 0);
      send(stimulus::first_beat(t), gap);
      send(stimulus::second_beat(t), gap_second);
    endfunction

    function void send_tile(int clear_depth, int number, int gap = 0);
      send(stimulus::tile(clear_depth, number), gap);
    endfunction

    function void send_state(int compare, bit write_enable, bit merge_enable, int gap = 0);
      send(stimulus::state(compare, write_enable, merge_enable), gap);
    endfunction

    // ==========================================================
    // East ready
    // ==========================================================

    typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_BURSTS} ready_mode_t;

    ready_mode_t ready_mode = READY_HIGH;
    int          ready_percent = 100;
    int          burst_low_max = 8;
    int          burst_high_max = 8;
    int          burst_left = 0;
    bit          burst_high = 0;

    function bit next_ready();
      case (ready_mode)
        READY_HIGH:   return 1'b1;
        READY_LOW:    return 1'b0;
        READY_RANDOM: return random.chance(ready_percent);
        default: begin
          if (burst_left == 0) begin
            burst_high = !burst_high;
            burst_left = burst_high ? random.range(1, burst_high_max) : random.range(1, burst_low_max);
          end
          burst_left--;
          return burst_high;
        end
      endcase
    endfunction

    // ==========================================================
    // Monitor state
    // ==========================================================

    int          cycle = -1;
    int          reset_start = -1;
    int          reset_end = -1;
    bit          running = 0;
    bit          ending = 0;
    bit          previous_rst = 1;
    bit          previous_tri_valid = 0;
    bit          previous_tri_ready = 0;
    bit          previous_quad_valid = 0;
    bit          previous_quad_ready = 0;
    logic [63:0] previous_quad_data = '0;
    int          offer_start = 0;
    int          first_east = -1;
    int          last_east = -1;
    int          east_words = 0;
    int          west_beats = 0;
    int          west_stalls = 0;
    int          beat_at_release = -1;
    bit          log_east = 0;
    int          east_log [$];

    // independent checks on the east stream
    bit          forbidden_tag [256];
    bit          old_tag [256];
    bit          seen_tag [256];
    bit          collect = 0;
    int          sample_hits [1024];
    bit          box_check [256];
    int          box_x_min [256];
    int          box_x_max [256];
    int          box_y_min [256];
    int          box_y_max [256];

    function void clear_tag_checks();
      for (int i = 0; i < 256; i++) begin
        forbidden_tag[i] = 0;
        box_check[i]     = 0;
      end
    endfunction

    function void collect_start();
      for (int i = 0; i < 1024; i++)
        sample_hits[i] = 0;
      collect = 1;
    endfunction

    function void check_box(triangle_t t);
      box_check[t.tag & 255] = 1;
      box_x_min[t.tag & 255] = t.x_min;
      box_x_max[t.tag & 255] = t.x_max;
      box_y_min[t.tag & 255] = t.y_min;
      box_y_max[t.tag & 255] = t.y_max;
    endfunction

    // direct checks of one east quad word
    function void inspect_word(logic [63:0] word, int c);
      int quad, tag, px, py;
      if (word[63])
        return;
      quad = word_quad(word);
      for (int p = 0; p < 4; p++) begin
        if (word[6 + 4*p +: 4] == 0)
          continue;
        tag = int'(word[22 + 8*p +: 8]);
        px  = 2 * (quad % 8) + p % 2;
        py  = 2 * (quad / 8) + p / 2;
        seen_tag[tag] = 1;
        if (forbidden_tag[tag])
          bench_fail(c, $sformatf("tag %0d of a dropped packet at the east port: %s", tag, word_text(word)));
        if (old_tag[tag])
          bench_fail(c, $sformatf("tag %0d from before the reset at the east port: %s", tag, word_text(word)));
        if (box_check[tag] && (px < box_x_min[tag] || px > box_x_max[tag] ||
                               py < box_y_min[tag] || py > box_y_max[tag]))
          bench_fail(c, $sformatf("pixel (%0d,%0d) outside the bounding box of tag %0d: %s", px, py, tag, word_text(word)));
        if (collect)
          for (int s = 0; s < 4; s++)
            if (word[6 + 4*p + s])
              sample_hits[16*quad + 4*p + s]++;
      end
    endfunction

    int tile_cycle = -1;

    // one transferred beat into the model
    function void feed(logic [191:0] data, int c);
      int index;
      index = model.triangles;
      model.beat(data);
      west_beats++;
      if (data[191:189] == 3'(TYPE_TILE))
        tile_cycle = c;
      if (model.triangles != index)
        scoreboard.note_triangle(index, c);
    endfunction

    // ==========================================================
    // Monitor and driver, one process per edge
    // ==========================================================

    function void monitor(int c, logic rst, logic tv, logic tr, logic [191:0] td,
                          logic qv, logic qr, logic [63:0] qd);
      bit window;

      // reset sequence
      if (!rst && previous_rst) begin
        reset_start = c;
        reset_end   = -1;
      end
      if (rst && !previous_rst)
        reset_end = c;
      window = reset_start >= 0 && c > reset_start && (reset_end < 0 || c <= reset_end + 1);
      if (window) begin
        if (tr !== 1'b0)
          bench_fail(c, $sformatf("tri_ready high in reset (rst_n low from cycle %0d)", reset_start));
        if (qv !== 1'b0)
          bench_fail(c, $sformatf("quad_valid high in reset (rst_n low from cycle %0d)", reset_start));
      end
      if (reset_end >= 0 && c == reset_end + 2) begin
        if (tr !== 1'b1)
          bench_fail(c, $sformatf("tri_ready low in cycle B+2 after reset (B = %0d)", reset_end));
        if (qv !== 1'b0)
          bench_fail(c, $sformatf("quad_valid high in cycle B+2 after reset (B = %0d)", reset_end));
        beat_at_release = tv ? c : -1;
        running = 1;
      end

      // handshake rules
      if (running && !window && c > reset_end + 2 && previous_rst) begin
        if (previous_quad_valid && !previous_quad_ready) begin
          if (qv !== 1'b1)
            bench_fail(c, $sformatf("quad_valid fell without a transfer, word %s", word_text(previous_quad_data)));
          else if (qd !== previous_quad_data)
            bench_fail(c, $sformatf("quad_data changed without a transfer: %s then %s",
                                    word_text(previous_quad_data), word_text(qd)));
        end
        if (previous_tri_ready && !previous_tri_valid && tr !== 1'b1)
          bench_fail(c, "tri_ready fell without a transfer");
      end

      // east transfer
      if (qv && (!previous_quad_valid || previous_quad_ready || !previous_rst))
        offer_start = c;
      if (qv === 1'b1 && qr && !window) begin
        if (!running)
          bench_fail(c, "east transfer before reset ended");
        else begin
          if (first_east < 0)
            first_east = c;
          last_east = c;
          east_words++;
          if (log_east)
            east_log.push_back(c);
          inspect_word(qd, c);
          flags.observe(qd, c);
          scoreboard.observe(qd, c, offer_start);
        end
      end
      if (running)
        scoreboard.note_ready(c, qr);

      // west transfer
      if (tv && tr !== 1'b1 && running && !window)
        west_stalls++;
      if (tv && tr === 1'b1) begin
        if (!running || window)
          bench_fail(c, "beat taken in reset");
        else if (!offering || beats.size() == 0)
          bench_fail(c, "transfer without an offered beat");
        else begin
          feed(td, c);
          void'(beats.pop_front());
          offering = 0;
        end
      end

      // the reset drops everything from before cycle A
      if (!rst && previous_rst) begin
        scoreboard.finish(c, 0);
        for (int i = 0; i < model.fragments.size(); i++)
          old_tag[model.fragments[i].tag & 255] = 1;
        model.reset();
        scoreboard.reset();
        flags.reset();
        first_east = -1;
        last_east  = -1;
      end

      previous_rst        = rst;
      previous_tri_valid  = tv;
      previous_tri_ready  = tr;
      previous_quad_valid = qv;
      previous_quad_ready = qr;
      previous_quad_data  = qd;
    endfunction

    // values for the cycle that starts at this edge
    function void drive();
      if (!offering && beats.size() > 0) begin
        if (beats[0].gap > 0)
          beats[0].gap--;
        else
          offering = 1;
      end
      drive_tri_valid = offering;
      if (offering)
        drive_tri_data = beats[0].data;
      else if (junk_data)
        drive_tri_data = random.bits192();
      else
        drive_tri_data = '0;
      drive_quad_ready = next_ready();
    endfunction

    // one rising edge: the cycle that ended, then the next one
    function void edge_of_clock(logic rst, logic tv, logic tr, logic [191:0] td,
                                logic qv, logic qr, logic [63:0] qd);
      int c;
      c     = cycle;
      cycle = cycle + 1;
      bench_cycle = cycle;
      if (ending)
        return;
      if (c >= 0)
        monitor(c, rst, tv, tr, td, qv, qr, qd);
      drive();
      if (bench_errors >= bench_error_limit) begin
        $display("BENCH FAIL error limit reached at cycle %0d", c);
        end_run(0);
      end
      else if (cycle > cycle_limit) begin
        bench_fail(c, $sformatf("watchdog: run passed %0d cycles", cycle_limit));
        end_run(0);
      end
    endfunction

    // ==========================================================
    // Run control
    // ==========================================================

    function void end_run(bit drained);
      if (ending)
        return;
      ending = 1;
      if (drained)
        scoreboard.finish(cycle, 1);
      $display("RUN %s seed %0d: %0d cycles, %0d west beats, %0d east words, %0d merged since the last reset, %0d errors",
               test_name, seed, cycle, west_beats, east_words, scoreboard.merged_words, bench_errors);
      // A failing run also exits non-zero, after its BENCH FAIL line.
      if (bench_errors == 0) begin
        $display("BENCH PASS");
        $finish;
      end
      else begin
        $display("BENCH FAIL %0d errors", bench_errors);
        $fatal(1, "run failed with %0d errors", bench_errors);
      end
    endfunction

    function void test(string name);
      $display("TEST %s (cycle %0d)", name, cycle);
    endfunction

    task wait_cycles(int count);
      repeat (count) @(tick);
    endtask

    task wait_sent(int limit = 6000);
      int start;
      start = cycle;
      while ((beats.size() > 0 || offering) && !ending) begin
        @(tick);
        if (cycle - start > limit) begin
          bench_fail(cycle, $sformatf("west port stalled for %0d cycles with %0d beats waiting", limit, beats.size()));
          end_run(0);
        end
      end
    endtask

    task drain(int quiet = 24, int limit = 6000);
      int start;
      wait_sent(limit);
      start = cycle;
      while (scoreboard.pending_words() > 0 && !ending) begin
        @(tick);
        if (cycle - start > limit) begin
          bench_fail(cycle, $sformatf("%0d model words never reached the east port, first %s",
                                      scoreboard.pending_words(), scoreboard.record_text(scoreboard.next_word)));
          end_run(0);
        end
      end
      wait_cycles(quiet);
    endtask

    // rst_n low for a number of cycles from the next edge
    task apply_reset(int length);
      drive_rst = 1'b0;
      repeat (length) @(tick);
      drive_rst = 1'b1;
    endtask

    // a triangle that must have reached the east port
    function void expect_tag(int tag, string name);
      if (!seen_tag[tag & 255])
        bench_fail(cycle, $sformatf("%s: no pixel of tag %0d reached the east port", name, tag & 255));
    endfunction

    // the empty flag of the newest marker of a tile since a cycle
    function void expect_marker(int number, bit empty, int since, string name);
      int index;
      index = flags.find(number, since);
      if (index < 0)
        bench_fail(cycle, $sformatf("%s: no marker of tile %0d since cycle %0d", name, number, since));
      else if (flags.markers[index].word[62] != empty)
        bench_fail(cycle, $sformatf("%s: %s in cycle %0d, expected the empty flag %0d", name,
                                    word_text(flags.markers[index].word), flags.markers[index].cycle, empty));
    endfunction

    int tag_counter = 0;

    // tags wrap, so a reused tag leaves the checks of its earlier triangle
    function int next_tag();
      tag_counter = tag_counter % 255 + 1;
      forbidden_tag[tag_counter] = 0;
      old_tag[tag_counter]       = 0;
      box_check[tag_counter]     = 0;
      seen_tag[tag_counter]      = 0;
      return tag_counter;
    endfunction

    // ==========================================================
    // Shared stimulus
    // ==========================================================

    // one random item of mixed traffic
    function void random_item(int triangle_pct, int tile_pct, int state_pct, int pair_pct,
                              int burst_pct, int malformed_pct, int gap_pct, int gap_max);
      int        pick, gap, size;
      triangle_t t, u;
      logic [191:0] unknown;
      pick = random.range(0, 99);
      gap  = random.chance(gap_pct) ? random.range(1, gap_max) : 0;
      if (pick < triangle_pct) begin
        size = random.range(0, 9);
        if (size < 3)
          t = stimulus::random_triangle(random, 1, 2, 0, 'hFFFFFF, next_tag());
        else if (size < 6)
          t = stimulus::random_triangle(random, 1, 8, 0, 'hFFFFFF, next_tag());
        else if (size < 8)
          t = stimulus::random_triangle(random, 8, 24, 0, 'hFFFFFF, next_tag());
        else if (size < 9)
          t = stimulus::random_triangle(random, 24, 64, 0, 'hFFFFFF, next_tag());
        else
          t = stimulus::large_triangle(random, 0, 'hFFFFFF, next_tag());
        send_triangle(t, gap, random.chance(80) ? 0 : random.range(1, gap_max));
      end
      else if (pick < triangle_pct + tile_pct) begin
        send_tile(random.chance(50) ? 'hFFFFFF : random.range(0, 'hFFFFFF), random.range(0, 65535), gap);
        if (random.chance(25))
          send_tile(random.range(0, 'hFFFFFF), random.range(0, 65535), 0);
      end
      else if (pick < triangle_pct + tile_pct + state_pct) begin
        send_state(random.chance(40) ? COMPARE_LESS : random.range(0, 7), random.chance(75), random.chance(70), gap);
      end
      else if (pick < triangle_pct + tile_pct + state_pct + pair_pct) begin
        // two triangles meeting along one edge, close in time
        longint x0, y0, x1, y1;
        int     depth;
        int     bx, by;
        x0    = random.range(0, 16 * 256);
        y0    = random.range(0, 16 * 256);
        x1    = x0 + random.range(-6 * 256, 6 * 256);
        y1    = y0 + random.range(-6 * 256, 6 * 256);
        if (x1 == x0 && y1 == y0)
          x1 = x0 + 300;
        bx    = random.range(0, 12);
        by    = random.range(0, 12);
        depth = random.range(0, 'hFFFFFF);
        t = stimulus::half_plane(x0, y0, x1, y1, bx, bx + random.range(0, 3), by, by + random.range(0, 3),
                                 depth, next_tag());
        u = stimulus::half_plane(x1, y1, x0, y0, t.x_min, t.x_max, t.y_min, t.y_max,
                                 random.chance(50) ? depth : random.range(0, 'hFFFFFF), next_tag());
        send_triangle(t, gap);
        send_triangle(u, random.chance(70) ? 0 : random.range(1, 3));
      end
      else if (pick < triangle_pct + tile_pct + state_pct + pair_pct + burst_pct) begin
        quad_burst(gap_max, 0);
      end
      else if (pick < triangle_pct + tile_pct + state_pct + pair_pct + burst_pct + malformed_pct) begin
        t = stimulus::random_triangle(random, 1, 8, 0, 'hFFFFFF, next_tag());
        case (random.range(0, 4))
          0: send(stimulus::second_beat(t), gap);
          1: send(stimulus::first_beat(t), gap);
          2: begin
            unknown = random.bits192();
            unknown[191:189] = 3'(random.chance(25) ? 0 : random.range(5, 7));
            send(unknown, gap);
          end
          3: begin
            send(stimulus::first_beat(t), gap);
            send(stimulus::first_beat(stimulus::random_triangle(random, 1, 8, 0, 'hFFFFFF, next_tag())), 0);
            send(stimulus::second_beat(t), 0);
          end
          default: begin
            // unknown beats inside a triangle
            send(stimulus::first_beat(t), gap);
            for (int k = random.range(1, 3); k > 0; k--) begin
              unknown = random.bits192();
              unknown[191:189] = 3'(random.chance(25) ? 0 : random.range(5, 7));
              send(unknown, random.chance(70) ? 0 : random.range(1, gap_max));
            end
            send(stimulus::second_beat(t), random.chance(70) ? 0 : random.range(1, gap_max));
          end
        endcase
      end
      else begin
        // the same triangle again, equal depths
        t = stimulus::random_triangle(random, 1, 16, 0, 'hFFFFFF, next_tag());
        send_triangle(t, gap);
        t.tag = next_tag();
        send_triangle(t, random.chance(50) ? 0 : random.range(1, 4));
      end
    endfunction

    // Small triangles on one quad in quick succession, each covering one
    // pixel, a pixel pair, the whole quad or one side of an edge.
    function void quad_burst(int gap_max, bit toggle_merge);
      int        qx, qy, count, px, py, cut, column, row;
      triangle_t t;
      qx    = random.range(0, 7);
      qy    = random.range(0, 7);
      px    = 2 * qx;
      py    = 2 * qy;
      count = random.range(2, 5);
      for (int k = 0; k < count; k++) begin
        column = px + random.range(0, 1);
        row    = py + random.range(0, 1);
        case (random.range(0, 4))
          0: t = stimulus::cover_box(column, column, row, row, 0, next_tag());
          1: t = stimulus::cover_box(px, px + 1, row, row, 0, next_tag());
          2: t = stimulus::cover_box(column, column, py, py + 1, 0, next_tag());
          3: t = stimulus::cover_box(px, px + 1, py, py + 1, 0, next_tag());
          default: begin
            cut = random.range(1, 511);
            if (random.chance(50))
              t = stimulus::half_plane(px * 256 + cut, py * 256, px * 256 + 512 - cut, py * 256 + 512,
                                       px, px + 1, py, py + 1, 0, next_tag());
            else
              t = stimulus::half_plane(px * 256 + 512 - cut, py * 256 + 512, px * 256 + cut, py * 256,
                                       px, px + 1, py, py + 1, 0, next_tag());
          end
        endcase
        t = stimulus::with_flat_depth(t, 'h300000 - k * 'h10000 - random.range(0, 'hFFFF));
        if (toggle_merge && random.chance(25))
          send_state(COMPARE_LESS, 1, random.chance(70));
        send_triangle(t, random.chance(70) ? 0 : random.range(1, gap_max));
      end
    endfunction

    // ==========================================================
    // workload
    // ==========================================================

    task run_workload();
      int        count, far_depth, spread;
      triangle_t t;
      longint    rate_scaled;
      int        span;
      test("workload_stream");
      ready_mode = READY_HIGH;
      send_state(COMPARE_LESS, 1, 1);
      count = 240;
      for (int i = 0; i < count; i++) begin
        // depths drift towards the viewer so that a share of every triangle passes
        far_depth = 'hF00000 - i * ('hC00000 / count);
        spread    = 'h100000;
        t = stimulus::random_triangle(random, 8, 24, far_depth - spread, far_depth, next_tag());
        send_triangle(t);
      end
      drain();
      span = last_east - first_east + 1;
      if (first_east < 0 || span <= 0) begin
        bench_fail(cycle, "workload produced no east words");
        return;
      end
      rate_scaled = longint'(model.covered_quads) * 100 / span;
      $display("workload: %0d triangles, %0d covered quads, east words from cycle %0d to %0d",
               model.triangles, model.covered_quads, first_east, last_east);
      $display("FIGURE quad_rate_pct %0d", rate_scaled);
      $display("FIGURE cycles %0d", cycle);
      $display("FIGURE workload_end_ns %0d", $time);
      if (longint'(model.covered_quads) * 100 < longint'(RATE_LIMIT_PCT) * span)
        bench_fail(cycle, $sformatf("quad rate %0d%% below %0d%%", rate_scaled, RATE_LIMIT_PCT));

      // every window of the rule, on fixed and random small triangles and slivers
      send_state(COMPARE_ALWAYS, 0, 0);
      drain(4);
      rate_windows("workload_windows_fixed", 60, WINDOW_FIXED);
      rate_windows("workload_windows_random", 300, WINDOW_RANDOM);
      rate_windows("workload_windows_sliver", 60, WINDOW_SLIVER);
      rate_windows("workload_windows_random_slivers", 300, WINDOW_RANDOM_SLIVERS);
      rate_windows("workload_windows_wedge", 60, WINDOW_WEDGE);
      rate_windows("workload_windows_credit", 60, WINDOW_CREDIT);
      rate_windows("workload_windows_far_sliver", 60, WINDOW_FAR_SLIVER);
      rate_windows("workload_windows_pair_grown", 60, WINDOW_PAIR_GROWN);
      rate_windows("workload_windows_pair_own", 60, WINDOW_PAIR_OWN);
    endtask

    // The fixed triangle covers 8 quads in 5 blocks of a 7x7-pixel box. At
    // a coverage width of 2, three of its half blocks lie outside an edge
    // and one more holds no covered sample.
    function triangle_t window_triangle(int tag);
      edge_t e0, e1, e2;
      e0 = '{a: 1621, b: -1065, c: -273213};
      e1 = '{a: -641, b: 1519, c: -1695749};
      e2 = '{a: -980, b: -454, c: 3748596};
      return stimulus::with_plane(stimulus::from_edges(e0, e1, e2, 4, 10, 6, 12, tag), 'h100000, 0, 0);
    endfunction

    // The sliver (0, 3.25), (15, 4), (15, 4.625) px covers 8 quads, one in
    // each of 8 half blocks. Three more halves pass every edge at their
    // sample extent, but the sliver runs between their samples.
    function triangle_t window_sliver(int tag);
      edge_t e0, e1, e2;
      e0 = '{a: -192, b: 3840, c: -3194880};
      e1 = '{a: -160, b: 0, c: 614400};
      e2 = '{a: 352, b: -3840, c: 3194880};
      return stimulus::from_edges(e0, e1, e2, 0, 15, 3, 4, tag);
    endfunction

    // The wedge from (35,3525) to (5484,761) and (4339,1815) in 1/256 px
    // covers 8 quads in 13 half blocks of three block rows, and its box
    // holds a fourth row with none. Issued two halves at a time, it takes
    // 9 cycles.
    function triangle_t window_wedge(int tag);
      int     vx [3];
      int     vy [3];
      longint vz [3];
      vx = '{35, 5484, 4339};
      vy = '{3525, 761, 1815};
      vz = '{0, 0, 0};
      return triangle_from_vertices(vx, vy, vz, tag);
    endfunction

    // Vertices (4688,3513) (2213,2015) (-1127,215) in 1/256 px, box clamped
    // to x 0..15 and y 0..13. It covers 8 quads in four block rows, and two
    // of its half groups reach the next block in consecutive cycles.
    function triangle_t window_credit(int tag);
      edge_t e0, e1, e2;
      e0 = '{a: -1498, b: 2475, c: -1672051};
      e1 = '{a: -1800, b: 3340, c: -2746700};
      e2 = '{a: 3298, b: -5815, c: 4967071};
      return stimulus::from_edges(e0, e1, e2, 0, 15, 0, 13, tag);
    endfunction

    // A long sliver from (-26620,14687) to (23707,-9179) and (23652,-9294)
    // in 1/256 px, far outside the tile, with the box of the whole tile.
    function triangle_t window_far_sliver(int tag);
      edge_t e0, e1, e2;
      e0 = '{a: -23866, b: -50327, c: 103839729};
      e1 = '{a: -115, b: 55, c: 3231150};
      e2 = '{a: 23981, b: 50272, c: -99970644};
      return stimulus::from_edges(e0, e1, e2, 0, 15, 0, 15, tag);
    endfunction

    // Two triangles that alternate, the first of each pair 9 or 8 quads and
    // the second 8 quads with four scanner cycles ahead of its first covered
    // block at width 4. The first pair has boxes larger than its vertices
    // give, the second the vertices' own boxes.
    function triangle_t window_pair(int tag, bit own, bit second);
      int     vx [3];
      int     vy [3];
      longint vz [3];
      vz = '{0, 0, 0};
      if (!own && !second) begin
        vx = '{3414, -6344, -6590};
        vy = '{113, 7435, 8568};
        return stimulus::with_box(triangle_from_vertices(vx, vy, vz, tag), 3, 14, 0, 12);
      end
      if (!own) begin
        vx = '{1630, 7201, 5240};
        vy = '{3660, 3833, 3073};
        return stimulus::with_box(triangle_from_vertices(vx, vy, vz, tag), 1, 14, 0, 15);
      end
      if (!second) begin
        vx = '{1917, 4066, -691};
        vy = '{1678, 3786, -679};
        return triangle_from_vertices(vx, vy, vz, tag);
      end
      vx = '{90607, -32388, 325};
      vy = '{-3775, 40474, 3877};
      return triangle_from_vertices(vx, vy, vz, tag);
    endfunction

    // Back-to-back triangles under ALWAYS without writes or merging, so that
    // every covered quad leaves as one word a fixed number of cycles after
    // its depth test. Every window of RATE_WINDOW cycles from the first word
    // to the last must hold RATE_LIMIT_PCT words.
    task rate_windows(string name, int count, int shapes);
      triangle_t t;
      int        quads, span, worst, worst_start, window;
      int        words_before [];
      test(name);
      quads = 0;
      east_log.delete();
      log_east = 1;
      for (int i = 0; i < count; i++) begin
        case (shapes)
          WINDOW_FIXED:  t = window_triangle(next_tag());
          WINDOW_RANDOM: t = stimulus::random_triangle(random, 8, 24, 0, 'hFFFFFE, next_tag());
          WINDOW_SLIVER: t = window_sliver(next_tag());
          WINDOW_WEDGE:  t = window_wedge(next_tag());
          WINDOW_CREDIT: t = window_credit(next_tag());
          WINDOW_FAR_SLIVER: t = window_far_sliver(next_tag());
          WINDOW_PAIR_GROWN: t = window_pair(next_tag(), 0, i % 2);
          WINDOW_PAIR_OWN:   t = window_pair(next_tag(), 1, i % 2);
          default:       t = stimulus::random_sliver(random, 8, 24, next_tag());
        endcase
        if (shapes != WINDOW_RANDOM && shapes != WINDOW_RANDOM_SLIVERS && shapes != WINDOW_PAIR_GROWN
            && stimulus::quads(t) != 8)
          bench_fail(cycle, $sformatf("%s: the fixed triangle covers %0d quads, not 8", name, stimulus::quads(t)));
        if (shapes == WINDOW_PAIR_GROWN && stimulus::quads(t) != (i % 2 ? 8 : 9))
          bench_fail(cycle, $sformatf("%s: the fixed triangle covers %0d quads", name, stimulus::quads(t)));
        quads += stimulus::quads(t);
        send_triangle(t);
      end
      drain();
      log_east = 0;
      if (east_log.size() != quads) begin
        bench_fail(cycle, $sformatf("%s: %0d east words for %0d covered quads", name, east_log.size(), quads));
        return;
      end
      span = east_log[east_log.size() - 1] - east_log[0] + 1;
      if (span < RATE_WINDOW) begin
        bench_fail(cycle, $sformatf("%s: %0d cycles of words, shorter than a window", name, span));
        return;
      end

      // words_before[k]: words in the first k cycles of the span
      words_before = new[span + 1];
      foreach (words_before[k])
        words_before[k] = 0;
      foreach (east_log[i])
        words_before[east_log[i] - east_log[0] + 1]++;
      for (int k = 1; k <= span; k++)
        words_before[k] += words_before[k - 1];
      worst = RATE_WINDOW;
      worst_start = 0;
      for (int k = 0; k + RATE_WINDOW <= span; k++) begin
        window = words_before[k + RATE_WINDOW] - words_before[k];
        if (window < worst) begin
          worst = window;
          worst_start = k;
        end
      end
      $display("%s: %0d triangles, %0d quads in %0d cycles, worst window of %0d cycles holds %0d from cycle %0d",
               name, count, quads, span, RATE_WINDOW, worst, east_log[0] + worst_start);
      if (worst < RATE_LIMIT_PCT)
        bench_fail(cycle, $sformatf("%s: %0d quads in the %0d cycles from cycle %0d, below %0d",
                                    name, worst, RATE_WINDOW, east_log[0] + worst_start, RATE_LIMIT_PCT));
    endtask

    // ==========================================================
    // latency
    // ==========================================================

    int worst_latency = 0;
    int last_latency = -1;

    // One isolated triangle, its latency checked once it has drained. With
    // ready_low, quad_ready stays low until well after the first word is due,
    // because an empty output register can still take the oldest slot.
    task isolated(triangle_t t, string label, bit occluded = 0, bit ready_low = 0, bit first_block_visible = 0);
      int index, latency, bx, by;
      bit nominal;
      last_latency = -1;
      // a flat depth that passes everywhere, so that the first covered quad is sent
      if (!occluded)
        t = stimulus::with_flat_depth(t, 'h400000);
      if (stimulus::quads(t) == 0)
        return;
      index = model.triangles;
      if (ready_low) begin
        ready_mode = READY_LOW;
        wait_cycles(8);
      end
      latency_probe_triangle = index;
      latency_probe_label    = label;
      send_triangle(t);
      if (ready_low) begin
        wait_sent();
        wait_cycles(LATENCY_LIMIT + 8);
        ready_mode = READY_HIGH;
      end
      drain(6);
      latency_probe_triangle = -1;
      if (!scoreboard.first_offer.exists(index)) begin
        bench_fail(cycle, $sformatf("triangle %0d (%s) gave no quad", index, label));
        return;
      end
      latency = scoreboard.first_offer[index] - scoreboard.tri1_cycle[index];
      last_latency = latency;
      if (scoreboard.verbose)
        $display("latency %0d: triangle %0d, %s", latency, index, label);
      if (latency > worst_latency && !ready_low)
        worst_latency = latency;
      if (latency > LATENCY_LIMIT)
        bench_fail(cycle, $sformatf("latency %0d over %0d: triangle %0d, %s, box x %0d..%0d y %0d..%0d",
                                    latency, LATENCY_LIMIT, index, label, t.x_min, t.x_max, t.y_min, t.y_max));
      if (latency < LATENCY_NOMINAL)
        bench_fail(cycle, $sformatf("latency %0d under the schedule's %0d: triangle %0d, %s",
                                    latency, LATENCY_NOMINAL, index, label));

      // first block of the box holds a covered sample: the schedule's 12 cycles
      if (first_block_visible && latency != LATENCY_NOMINAL)
        bench_fail(cycle, $sformatf("latency %0d, not %0d, with a covered sample in the first block issued: triangle %0d, %s",
                                    latency, LATENCY_NOMINAL, index, label));
      if (occluded)
        return;
      bx = t.x_min / 4;
      by = t.y_min / 4;
      nominal = 0;
      for (int py = 4*by; py < 4*by + 4; py++)
        for (int px = 4*bx; px < 4*bx + 4; px++)
          for (int s = 0; s < 4; s++)
            if (stimulus::covered(t, px, py, s))
              nominal = 1;
      if (nominal && latency != LATENCY_NOMINAL)
        bench_fail(cycle, $sformatf("latency %0d, not %0d, with a covered sample in the first block: triangle %0d, %s",
                                    latency, LATENCY_NOMINAL, index, label));
    endtask

    task run_latency();
      int        diagonal_count = 32;
      triangle_t t;
      int        edge_at_px, offset, low, high, thick, slope;
      longint    x0, y0, x1, y1, x2, y2;

      void'($value$plusargs("needles=%d", diagonal_count));

      ready_mode = READY_HIGH;
      // LESS with writes off keeps the tile at the clear depth, so every covered sample passes
      send_state(COMPARE_LESS, 0, 1);
      drain(4);

      test("latency_random");
      for (int i = 0; i < 16; i++)
        isolated(stimulus::random_triangle(random, 1, 24, 0, 'hFFFFFE, next_tag()), "random triangle");

      test("latency_strips_rows");
      for (int boundary = 0; boundary <= 16; boundary += 4)
        for (int side = 0; side < 2; side++) begin
          thick  = random.range(8, 256);
          offset = random.range(-40, 40);
          low    = random.range(0, 6) * 256;
          high   = random.range(10, 16) * 256;
          y0     = boundary * 256 + offset;
          y1     = side ? y0 + thick : y0 - thick;
          t = stimulus::vertices(low, y0, high, y0, side ? high : low, y1, 'h400000 << 8, 'h400000 << 8,
                                 'h400000 << 8, next_tag());
          isolated(t, $sformatf("strip along row boundary y=%0d, %s, %0d/256 px thick", boundary,
                                side ? "north side" : "south side", thick));
        end

      test("latency_strips_columns");
      for (int boundary = 0; boundary <= 16; boundary += 4)
        for (int side = 0; side < 2; side++) begin
          thick  = random.range(8, 256);
          offset = random.range(-40, 40);
          low    = random.range(0, 6) * 256;
          high   = random.range(10, 16) * 256;
          x0     = boundary * 256 + offset;
          x1     = side ? x0 + thick : x0 - thick;
          t = stimulus::vertices(x0, low, x0, high, x1, side ? high : low, 'h400000 << 8, 'h400000 << 8,
                                 'h400000 << 8, next_tag());
          isolated(t, $sformatf("strip along column boundary x=%0d, %s, %0d/256 px thick", boundary,
                                side ? "east side" : "west side", thick));
        end

      test("latency_needles");
      for (int i = 0; i < 24; i++) begin
        // long thin triangles close to a block edge, slightly sloped
        edge_at_px = random.range(0, 4) * 4;
        slope      = random.range(-256, 256);
        thick      = random.range(4, 64);
        offset     = random.range(-24, 24);
        if (i % 2 == 0) begin
          x0 = random.range(-2, 4) * 256;
          x1 = random.range(12, 18) * 256;
          y0 = edge_at_px * 256 + offset;
          y1 = y0 + slope;
          t = stimulus::vertices(x0, y0, x1, y1, x1, y1 + thick, 'h300000 << 8, 'h500000 << 8,
                                 'h400000 << 8, next_tag());
          isolated(t, $sformatf("needle along row boundary y=%0d, rise %0d/256, %0d/256 thick", edge_at_px,
                                slope, thick));
        end
        else begin
          y0 = random.range(-2, 4) * 256;
          y1 = random.range(12, 18) * 256;
          x0 = edge_at_px * 256 + offset;
          x1 = x0 + slope;
          t = stimulus::vertices(x0, y0, x1, y1, x1 + thick, y1, 'h300000 << 8, 'h500000 << 8,
                                 'h400000 << 8, next_tag());
          isolated(t, $sformatf("needle along column boundary x=%0d, run %0d/256, %0d/256 thick", edge_at_px,
                                slope, thick));
        end
      end

      test("latency_diagonal_needles");
      for (int i = 0; i < diagonal_count; i++) begin
        thick = random.range(4, 96);
        x0    = random.range(-1, 3) * 256 + random.range(-64, 64);
        y0    = random.range(-1, 3) * 256 + random.range(-64, 64);
        x1    = x0 + random.range(8, 16) * 256;
        y1    = i % 2 ? y0 + (x1 - x0) : y0 + random.range(2, 16) * 256;
        if (i % 4 >= 2) begin
          y0 = 16 * 256 - y0;
          y1 = 16 * 256 - y1;
        end
        t = stimulus::vertices(x0, y0, x1, y1, x1 + thick, y1 - thick, 'h200000 << 8, 'h200000 << 8,
                               'h200000 << 8, next_tag());
        isolated(t, $sformatf("diagonal needle from (%0d,%0d) to (%0d,%0d) in 1/256 px, %0d/256 thick",
                              x0, y0, x1, y1, thick));
      end

      test("latency_diagonal_needles_fixed");
      // thin needles at 45 degrees across the tile, the slowest shapes found
      // in longer random searches
      isolated(stimulus::vertices(562, 486, 4658, 4582, 4697, 4543, 0, 0, 0, next_tag()),
               "diagonal needle from (562,486) to (4658,4582) in 1/256 px, 39/256 thick");
      isolated(stimulus::vertices(774, 541, 4870, 4637, 4932, 4575, 0, 0, 0, next_tag()),
               "diagonal needle from (774,541) to (4870,4637) in 1/256 px, 62/256 thick");
      isolated(stimulus::vertices(43, 819, 3115, 3891, 3165, 3841, 0, 0, 0, next_tag()),
               "diagonal needle from (43,819) to (3115,3891) in 1/256 px, 50/256 thick");
      isolated(stimulus::vertices(-249, 493, 2823, 3821, 2827, 3817, 0, 0, 0, next_tag()),
               "diagonal needle from (-249,493) to (2823,3821) in 1/256 px, 4/256 thick");

      test("latency_corner_slivers");
      for (int i = 0; i < 16; i++) begin
        // small triangle near a block corner, often holding one sample
        x0 = random.range(0, 4) * 4 * 256 + random.range(-200, 200);
        y0 = random.range(0, 4) * 4 * 256 + random.range(-200, 200);
        x1 = x0 + random.range(40, 300);
        y1 = y0 + random.range(-60, 60);
        x2 = x0 + random.range(-60, 60);
        y2 = y0 + random.range(40, 300);
        t = stimulus::vertices(x0, y0, x1, y1, x2, y2, 'h100000 << 8, 'h100000 << 8, 'h100000 << 8, next_tag());
        isolated(t, $sformatf("sliver at block corner (%0d,%0d) in 1/256 px", x0, y0));
      end

      test("latency_tile_edges");
      for (int i = 0; i < 8; i++) begin
        // strips along the tile border, half outside the tile
        thick = random.range(16, 200);
        case (i % 4)
          0: t = stimulus::vertices(-512, -thick, 17 * 256, -thick, 17 * 256, thick, 'h400000 << 8,
                                    'h400000 << 8, 'h400000 << 8, next_tag());
          1: t = stimulus::vertices(-512, 16 * 256 - thick, 17 * 256, 16 * 256 + thick, -512, 16 * 256 + thick,
                                    'h400000 << 8, 'h400000 << 8, 'h400000 << 8, next_tag());
          2: t = stimulus::vertices(-thick, -512, thick, -512, thick, 17 * 256, 'h400000 << 8,
                                    'h400000 << 8, 'h400000 << 8, next_tag());
          default: t = stimulus::vertices(16 * 256 - thick, -512, 16 * 256 + thick, 17 * 256,
                                          16 * 256 - thick, 17 * 256, 'h400000 << 8, 'h400000 << 8,
                                          'h400000 << 8, next_tag());
        endcase
        isolated(t, $sformatf("strip on tile border %0d, %0d/256 px", i % 4, thick));
      end

      test("latency_large_triangles");
      for (int i = 0; i < 12; i++)
        isolated(stimulus::large_triangle(random, 0, 'hFFFFFE, next_tag()), "large triangle");

      test("latency_with_ready_low");
      for (int i = 0; i < 6; i++)
        isolated(stimulus::random_triangle(random, 1, 24, 0, 'hFFFFFE, next_tag()),
                 "random triangle, quad_ready low", 0, 1);

      test("latency_behind_occluder");
      // Block rows or columns hidden behind nearer depths must be rejected by
      // the scanner, or their quads would delay the first visible one. The
      // new depth equals the farthest stored depth or lies one beyond it, so
      // a farthest depth that is off by any amount shows.
      for (int i = 0; i < 12; i++) begin
        int        rows, columns, x_max, y_max, depth, farthest;
        longint    gx, gy;
        triangle_t occluder;
        rows     = i % 2 ? (i % 4 == 1 ? i / 4 + 1 : random.range(1, 3)) : 0;
        columns  = rows ? 0 : (i % 4 == 0 ? i / 4 + 1 : random.range(1, 3));
        x_max    = columns ? 4 * columns - 1 : 15;
        y_max    = rows ? 4 * rows - 1 : 15;
        depth    = random.range('h100000, 'hE00000);
        gx       = i % 3 == 0 ? 0 : random.range(-'h80000, 'h80000);
        gy       = i % 3 == 0 ? 0 : random.range(-'h80000, 'h80000);
        occluder = stimulus::with_plane_at(stimulus::cover_box(0, x_max, 0, y_max, 0, next_tag()), 0, 0, depth, gx, gy);
        farthest = 0;
        for (int index = 0; index < 1024; index++)
          if (index % 16 <= x_max && index / 64 <= y_max &&
              stimulus::depth(occluder, index % 16, index / 64, (index / 16) % 4) > farthest)
            farthest = stimulus::depth(occluder, index % 16, index / 64, (index / 16) % 4);
        send_tile('hFFFFFF, 20 + i);
        send_state(COMPARE_ALWAYS, 1, 1);
        send_triangle(occluder);
        send_state(COMPARE_LESS, 0, 1);
        drain(8);
        t = stimulus::cover_box(0, 15, 0, 15, farthest + i % 2, next_tag());
        if (i % 4 >= 2)
          t = stimulus::with_flat_depth(stimulus::random_triangle(random, 40, 64, 0, 0, t.tag), farthest + i % 2);
        // hidden columns are rejected in the row test of the first row, so
        // the first block issued is the first visible one
        isolated(t, $sformatf("behind depths up to 0x%06h over %0d block rows and %0d block columns",
                              farthest, rows, columns), 1, 0, columns > 0 && i % 4 < 2);
        // one nearer than the farthest: the block holding it must not be rejected
        send_triangle(stimulus::cover_box(0, 15, 0, 15, farthest - 1, next_tag()));
        drain(8);
      end

      test("latency_behind_half_quads");
      // Rows 0 to 11 cleared to one depth and then written nearer in one
      // pixel row of every quad only: each quad's farthest depth stays the
      // clear depth, so a new triangle at that depth is rejected there.
      for (int i = 0; i < 4; i++) begin
        int    depth;
        string parity;
        depth = random.range('h200000, 'hE00000);
        send_tile(depth, 40 + i);
        send_state(COMPARE_ALWAYS, 1, 1);
        send_triangle(stimulus::cover_box(0, 15, 12, 15, 'hFFFFFF, next_tag()));
        for (int row = i % 2; row < 12; row += 2)
          send_triangle(stimulus::cover_box(0, 15, row, row, depth - random.range(1, 'h10000), next_tag()));
        send_state(COMPARE_LESS, 0, 1);
        drain(8);
        parity = i % 2 ? "odd" : "even";
        isolated(stimulus::cover_box(0, 15, 0, 15, depth + i / 2, next_tag()),
                 $sformatf("behind %s pixel rows written nearer than the clear depth 0x%06h", parity, depth), 1);
      end

      test("latency_after_late_quad_update");
      // The whole tile written at one depth, then one member of every block
      // rewritten nearer long after the others were written. Every block's
      // farthest depth must still hold its other members, so a probe over
      // the block at the first depth is rejected whole and the depth test
      // is idle for the visible quad sent right behind it.
      for (int member = 0; member < 4; member++) begin
        int        depth, qx, qy;
        triangle_t hidden, visible;
        depth = random.range('h200000, 'hE00000);
        send_tile('hFFFFFF, 60 + member);
        send_state(COMPARE_ALWAYS, 1, 1);
        send_triangle(stimulus::cover_box(0, 15, 0, 15, depth, next_tag()));
        drain(8);
        send_state(COMPARE_LESS, 1, 1);
        for (int block = 0; block < 16; block++) begin
          qx = 2 * (block % 4) + member / 2;
          qy = 2 * (block / 4) + member % 2;
          send_triangle(stimulus::cover_box(2 * qx, 2 * qx + 1, 2 * qy, 2 * qy + 1, depth - 'h1000, next_tag()));
        end
        send_state(COMPARE_LESS, 0, 1);
        drain(8);
        for (int block = 0; block < 16; block++) begin
          qx      = 2 * ((block + 2) % 4) + (member + 1) / 2 % 2;
          qy      = 2 * ((block / 4 + 1) % 4) + (member + 1) % 2;
          hidden  = stimulus::cover_box(4 * (block % 4), 4 * (block % 4) + 3, 4 * (block / 4), 4 * (block / 4) + 3,
                                        depth, next_tag());
          visible = stimulus::cover_box(2 * qx, 2 * qx + 1, 2 * qy, 2 * qy + 1, depth - 'h2000, next_tag());
          behind_rejected(hidden, visible, $sformatf("block %0d at 0x%06h after a late write to member %0d",
                                                     block, depth, member));
        end
      end

      test("latency_review_needles");
      // needles across the sample pattern whose first covered sample lies
      // behind empty blocks that the sample-extent test keeps
      send_tile('hFFFFFF, 70);
      send_state(COMPARE_LESS, 0, 1);
      drain(4);
      review_needle(256, 0, 4352, 4096, 4352, 4016);
      review_needle(1487, 4360, 7578, -177, 7294, -23);
      review_needle(2424, 4236, -3476, 177, -3711, 31);
      review_needle(3476, 812, -726, 4187, -60, 3636);
      review_needle(1029, 3531, 7046, 677, 6621, 747);
      review_needle(3277, 1012, -1774, 5528, -2078, 5755);
      review_needle(3660, 3500, -2475, 232, -2734, 151);
      review_needle(993, 638, 4823, 6330, 4727, 6234);
      review_needle(3118, 687, 608, 3311, 723, 3066);

      test("latency_flat_needle_fixed");
      // A long, nearly flat needle from 600 pixels west of the tile, behind
      // the review needles' TILE and STATE. Its box covers block rows 0 to
      // 3, and it enters the tile in block row 3 between the sample rows at
      // y = 12.125 and 12.625 px: the upper edge lies at y = 12.16 px at
      // x = 0 and the lower edge crosses the sample row y = 12.375 px at
      // x = 12.48 px, so rows 0 to 2 keep no block, all four blocks of row 3
      // survive, and the first covered sample, (12.875, 12.375), lies in the
      // fourth. The scanner takes three rows and one pair ahead of it
      // (k = 4), so it must take 16 cycles.
      flat_needle(-153600, 1000, 4352, 3172, 4352, 3184);

      $display("FIGURE first_quad_latency %0d", worst_latency);
    endtask

    // Blocks of the box that the edge test keeps, in issue order. A block is
    // dropped when one edge excludes the whole of its sample extent.
    function void surviving_blocks(triangle_t t, ref int blocks [$]);
      longint corner_x [2];
      longint corner_y [2];
      longint value, largest;
      bit     excluded;
      blocks.delete();
      for (int by = t.y_min / 4; by <= t.y_max / 4; by++)
        for (int bx = t.x_min / 4; bx <= t.x_max / 4; bx++) begin
          corner_x = '{1024 * bx + 32, 1024 * bx + 992};
          corner_y = '{1024 * by + 32, 1024 * by + 992};
          excluded = t.x_min > t.x_max || t.y_min > t.y_max;
          for (int i = 0; i < 3; i++) begin
            largest = corner_x[0] * t.a[i] + corner_y[0] * t.b[i] + t.c[i];
            for (int k = 1; k < 4; k++) begin
              value = corner_x[k % 2] * t.a[i] + corner_y[k / 2] * t.b[i] + t.c[i];
              if (value > largest)
                largest = value;
            end
            if (largest < 0 || (largest == 0 && !(t.a[i] > 0 || (t.a[i] == 0 && t.b[i] > 0))))
              excluded = 1;
          end
          if (!excluded)
            blocks.push_back(4 * by + bx);
        end
    endfunction

    function int block_samples(triangle_t t, int block);
      int count;
      count = 0;
      for (int py = 4 * (block / 4); py < 4 * (block / 4) + 4; py++)
        for (int px = 4 * (block % 4); px < 4 * (block % 4) + 4; px++)
          for (int s = 0; s < 4; s++)
            if (stimulus::covered(t, px, py, s))
              count++;
      return count;
    endfunction

    // empty blocks that the scanner keeps ahead of the first covered one
    function int empty_blocks_ahead(triangle_t t);
      int blocks [$];
      surviving_blocks(t, blocks);
      foreach (blocks[i])
        if (block_samples(t, blocks[i]) > 0)
          return i;
      return blocks.size();
    endfunction

    // A fixed needle of the design review, its latency always printed.
    // Vertices in 1/256 pixel.
    task review_needle(int x0, int y0, int x1, int y1, int x2, int y2);
      triangle_t t;
      string     label;
      t     = stimulus::vertices(x0, y0, x1, y1, x2, y2, 0, 0, 0, next_tag());
      label = $sformatf("needle (%0d,%0d) (%0d,%0d) (%0d,%0d) in 1/256 px", x0, y0, x1, y1, x2, y2);
      if (stimulus::quads(t) == 0) begin
        bench_fail(cycle, $sformatf("%s covers no quad", label));
        return;
      end
      isolated(t, label);
      if (last_latency >= 0)
        $display("latency %0d: %s, %0d empty blocks ahead of the first covered block",
                 last_latency, label, empty_blocks_ahead(t));
    endtask

    // A fixed needle whose box covers block rows 0 to 3, with no block kept
    // in rows 0 to 2 and its first covered block the fourth kept block of
    // row 3, its latency always printed. Vertices in 1/256 pixel.
    task flat_needle(int x0, int y0, int x1, int y1, int x2, int y2);
      triangle_t t;
      string     label;
      int        blocks [$];
      t     = stimulus::vertices(x0, y0, x1, y1, x2, y2, 0, 0, 0, next_tag());
      label = $sformatf("flat needle (%0d,%0d) (%0d,%0d) (%0d,%0d) in 1/256 px, entering in block row 3",
                        x0, y0, x1, y1, x2, y2);
      surviving_blocks(t, blocks);
      if (t.y_min / 4 != 0 || t.y_max / 4 != 3 || blocks.size() != 4 || blocks[0] != 12 ||
          blocks[3] != 15 || empty_blocks_ahead(t) != 3) begin
        bench_fail(cycle, $sformatf("%s: box rows %0d..%0d, %0d kept blocks from %0d, %0d empty blocks ahead, not the intended shape",
                                    label, t.y_min / 4, t.y_max / 4, blocks.size(),
                                    blocks.size() > 0 ? blocks[0] : -1, empty_blocks_ahead(t)));
        return;
      end
      isolated(t, label);
      if (last_latency >= 0)
        $display("latency %0d: %s, %0d empty blocks ahead of the first covered block",
                 last_latency, label, empty_blocks_ahead(t));
    endtask

    // A triangle that block rejection removes whole, then a visible one-quad
    // triangle right behind it, which must take the schedule's 12 cycles.
    task behind_rejected(triangle_t hidden, triangle_t visible, string label);
      int index, latency;
      index = model.triangles + 1;
      send_triangle(hidden);
      send_triangle(visible);
      drain(6);
      if (!scoreboard.first_offer.exists(index)) begin
        bench_fail(cycle, $sformatf("visible triangle %0d behind %s gave no quad", index, label));
        return;
      end
      latency = scoreboard.first_offer[index] - scoreboard.tri1_cycle[index];
      if (scoreboard.verbose)
        $display("latency %0d: triangle %0d behind %s", latency, index, label);
      if (latency != LATENCY_NOMINAL)
        bench_fail(cycle, $sformatf("latency %0d, not %0d, for a one-quad triangle behind %s",
                                    latency, LATENCY_NOMINAL, label));
    endtask

    // ==========================================================
    // random and stalls
    // ==========================================================

    task run_random();
      test($sformatf("random_traffic_seed_%0d", seed));
      junk_data     = 1;
      ready_mode    = READY_RANDOM;
      ready_percent = random.range(55, 90);
      for (int i = 0; i < 260; i++)
        random_item(56, 7, 10, 10, 8, 4, 40, 4);
      drain();
    endtask

    task run_stalls();
      test($sformatf("stalls_seed_%0d", seed));
      junk_data      = 1;
      ready_mode     = READY_BURSTS;
      burst_low_max  = 24;
      burst_high_max = 10;
      for (int i = 0; i < 200; i++)
        random_item(44, 6, 10, 14, 24, 2, 50, 6);
      drain(40);
    endtask

    // ==========================================================
    // reset
    // ==========================================================

    // traffic that leaves the tile and the state far from their reset values
    task skew_state();
      send_tile('h000100, 9);
      send_state(COMPARE_GREATER, 0, 0);
      send_triangle(stimulus::cover_box(0, 15, 0, 15, 'h000200, next_tag()));
      drain(8);
    endtask

    // triangles whose output shows the reset values
    task probe_reset_state();
      triangle_t t, u;
      // the clear depth 0xFFFFFF: only 0xFFFFFE passes LESS
      t = stimulus::cover_box(0, 3, 0, 3, 'hFFFFFE, next_tag());
      send_triangle(t);
      // write enabled: the same depth fails now
      t.tag = next_tag();
      send_triangle(t);
      // merge enabled: the two pixel columns of one quad back to back
      send_triangle(stimulus::cover_box(4, 4, 4, 5, 'h400000, next_tag()));
      send_triangle(stimulus::cover_box(5, 5, 4, 5, 'h400000, next_tag()));
      drain(8);
      // farthest depths 0xFFFFFF: after one quad of a block is written near,
      // the block's farthest depth still comes from its three other quads
      send_triangle(stimulus::cover_box(8, 9, 8, 9, 'h100000, next_tag()));
      drain(8);
      send_triangle(stimulus::cover_box(8, 11, 8, 11, 'hFFFFFE, next_tag()));
      drain();
    endtask

    task run_reset();
      triangle_t t;

      ready_mode = READY_HIGH;

      test("reset_idle");
      for (int i = 0; i < 3; i++) begin
        skew_state();
        apply_reset(i == 0 ? 1 : i == 1 ? 2 : 5);
        wait_cycles(4);
        probe_reset_state();
      end

      test("reset_mid_traffic");
      for (int i = 0; i < 6; i++) begin
        clear_old_tags();
        ready_mode    = i % 2 ? READY_RANDOM : READY_HIGH;
        ready_percent = 60;
        for (int k = 0; k < 30; k++)
          send_triangle(stimulus::random_triangle(random, 4, 24, 0, 'hFFFFFE, next_tag()), random.chance(30) ? 1 : 0);
        wait_cycles(random.range(10, 140));
        apply_reset(random.range(1, 4));
        drain();
        ready_mode = READY_HIGH;
        clear_old_tags();
      end

      test("reset_with_east_stalled");
      ready_mode = READY_LOW;
      for (int k = 0; k < 6; k++)
        send_triangle(stimulus::random_triangle(random, 4, 12, 0, 'hFFFFFE, next_tag()));
      wait_cycles(60);
      apply_reset(2);
      ready_mode = READY_HIGH;
      drain();
      clear_old_tags();

      test("r11_beats_around_reset");
      // beats offered in every cycle across assertion and release
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 40; k++)
          send_triangle(stimulus::random_triangle(random, 1, 8, 0, 'hFFFFFE, next_tag()));
        wait_cycles(random.range(3, 20));
        apply_reset(i + 1);
        wait_cycles(4);
        if (beat_at_release < 0 || beat_at_release != reset_end + 2)
          bench_fail(cycle, "no beat transferred in cycle B+2 although one was offered");
        drain();
        clear_old_tags();
      end

      test("r11_first_beat_after_reset");
      // a TILE, a TRI0 or a STATE offered from inside the reset is taken in B+2
      for (int i = 0; i < 3; i++) begin
        drain(4);
        drive_rst = 1'b0;
        @(tick);
        case (i)
          0: send_tile('h123456, 'h0ABC);
          1: send_triangle(stimulus::cover_box(2, 9, 2, 9, 'h345678, next_tag()));
          default: begin
            send_state(COMPARE_ALWAYS, 1, 0);
            send_triangle(stimulus::cover_box(0, 7, 0, 7, 'hFFFFFF, next_tag()));
            send_triangle(stimulus::cover_box(0, 7, 0, 7, 'hFFFFFF, next_tag()));
          end
        endcase
        repeat (i + 1) @(tick);
        drive_rst = 1'b1;
        wait_cycles(4);
        if (beat_at_release != reset_end + 2)
          bench_fail(cycle, "the beat offered in cycle B+2 was not taken");
        drain();
      end

      test("reset_drops_held_tri0");
      t = stimulus::cover_box(0, 15, 0, 15, 'h100000, next_tag());
      send(stimulus::first_beat(t));
      drain(4);
      forbidden_tag[t.tag] = 1;
      apply_reset(2);
      send(stimulus::second_beat(t));
      send_triangle(stimulus::cover_box(8, 11, 8, 11, 'h200000, next_tag()));
      drain();
      forbidden_tag[t.tag] = 0;

      test("r6_farthest_depth_reset");
      for (int i = 0; i < 2; i++) begin
        // near writes over block 0, reset, then a farther triangle with no TILE
        send_tile('hFFFFFF, 1);
        send_triangle(stimulus::cover_box(0, 3, 0, 3, 'h100000, next_tag()));
        send_triangle(stimulus::cover_box(0, 7, 0, 7, 'h080000, next_tag()));
        if (i == 0)
          drain(4);
        else
          wait_sent();
        apply_reset(3);
        send_triangle(stimulus::cover_box(0, 7, 0, 7, 'h800000, next_tag()));
        drain();
        clear_old_tags();
      end

      run_model_cases_reset();
      empty_flag_after_reset();
    endtask

    task empty_flag_after_reset();
      int since, base;

      test("empty_flag_after_reset");
      // quads sent before the reset (even rounds) or still in the output
      // buffer and window when it starts (odd rounds)
      for (int i = 0; i < 8; i++) begin
        base       = 1500 + 4 * i;
        since      = cycle;
        ready_mode = i % 2 ? READY_LOW : READY_HIGH;
        send_tile('hFFFFFF, base);
        send_triangle(stimulus::cover_box(0, 3 + i, 0, 3, 'h400000, next_tag()));
        if (i % 2 == 0) begin
          drain(4);
          if (!flags.quad_sent)
            bench_fail(cycle, "empty_flag_after_reset: no quad sent before the reset");
        end
        else begin
          wait_sent();
          wait_cycles(30);
        end
        apply_reset(1 + i % 4);
        ready_mode = READY_HIGH;
        if (i < 4)
          wait_cycles(4);
        send_tile('hFFFFFF, base + 1);
        send_triangle(one_quad(i, 7 - i));
        send_tile('hFFFFFF, base + 2);
        send_tile('hFFFFFF, base + 3);
        drain(8);
        clear_old_tags();
        expect_marker(base + 1, 1, since, "empty_flag_after_reset, first marker after the reset");
        expect_marker(base + 2, 0, since, "empty_flag_after_reset, tile with a quad after the reset");
        expect_marker(base + 3, 1, since, "empty_flag_after_reset, marker behind a marker");
      end

      test("empty_flag_first_cycle_after_reset");
      // the TILE offered from inside the reset is taken in cycle B+2
      for (int i = 0; i < 4; i++) begin
        base  = 1540 + 4 * i;
        since = cycle;
        send_tile('hFFFFFF, base);
        send_triangle(stimulus::cover_box(4, 7, 4, 7 + i, 'h400000, next_tag()));
        if (i % 2 == 0)
          drain(4);
        else
          wait_cycles(12);
        drive_rst = 1'b0;
        @(tick);
        send_tile('hFFFFFF, base + 1);
        if (i >= 2) begin
          send_triangle(one_quad(i, i));
          send_tile('hFFFFFF, base + 2);
        end
        repeat (i + 1) @(tick);
        drive_rst = 1'b1;
        wait_cycles(4);
        if (beat_at_release != reset_end + 2)
          bench_fail(cycle, "empty_flag_first_cycle_after_reset: the TILE offered in cycle B+2 was not taken");
        drain(8);
        clear_old_tags();
        expect_marker(base + 1, 1, since, "empty_flag_first_cycle_after_reset, marker taken in B+2");
        if (i >= 2)
          expect_marker(base + 2, 0, since, "empty_flag_first_cycle_after_reset, tile with a quad behind it");
      end
    endtask

    function void clear_old_tags();
      for (int i = 0; i < 256; i++)
        old_tag[i] = 0;
    endfunction

    // ==========================================================
    // tile_state
    // ==========================================================

    task run_tile_state();
      triangle_t t, u;

      ready_mode = READY_HIGH;

      test("tile_mid_traffic");
      for (int i = 0; i < 60; i++) begin
        send_triangle(stimulus::random_triangle(random, 2, 16, 0, 'hFFFFFF, next_tag()));
        if (random.chance(30))
          send_tile(random.chance(50) ? 'hFFFFFF : random.range(0, 'hFFFFFF), random.range(0, 65535));
      end
      drain();

      test("state_mid_traffic");
      for (int i = 0; i < 60; i++) begin
        send_triangle(stimulus::random_triangle(random, 2, 16, 0, 'hFFFFFF, next_tag()));
        if (random.chance(45))
          send_state(random.range(0, 7), random.chance(60), random.chance(60));
      end
      drain();

      test("empty_tiles");
      send_tile('hFFFFFF, 100);
      send_tile('h800000, 101);
      send_tile('h400000, 102);
      send_triangle(stimulus::cover_box(0, 15, 0, 15, 'h300000, next_tag()));
      send_tile('hFFFFFF, 103);
      send_tile('hFFFFFF, 104);
      send_triangle(stimulus::random_triangle(random, 4, 20, 0, 'hFFFFFF, next_tag()));
      send_tile(0, 105);
      send_tile('hFFFFFF, 106);
      drain();

      test("merge_enable_pairs");
      // the two pixel rows or columns of one quad under each pair of merge settings
      send_state(COMPARE_LESS, 1, 1);
      send_tile('hFFFFFF, 200);
      for (int i = 0; i < 16; i++) begin
        int qx, qy;
        qx = random.range(0, 7);
        qy = random.range(0, 7);
        if (random.chance(50)) begin
          t = stimulus::cover_box(2 * qx, 2 * qx, 2 * qy, 2 * qy + 1, 'h400000 - i, next_tag());
          u = stimulus::cover_box(2 * qx + 1, 2 * qx + 1, 2 * qy, 2 * qy + 1, 'h400000 - i, next_tag());
        end
        else begin
          t = stimulus::cover_box(2 * qx, 2 * qx + 1, 2 * qy, 2 * qy, 'h400000 - i, next_tag());
          u = stimulus::cover_box(2 * qx, 2 * qx + 1, 2 * qy + 1, 2 * qy + 1, 'h400000 - i, next_tag());
        end
        send_state(COMPARE_LESS, 1, i % 2);
        send_triangle(t);
        send_state(COMPARE_LESS, 1, (i / 2) % 2);
        send_triangle(u);
      end
      drain();

      test("merge_window_rules");
      // bursts on one quad: oldest slot, younger-slot conflicts, merge enable
      for (int i = 0; i < 60; i++) begin
        send_tile('hFFFFFF, 210 + i);
        send_state(COMPARE_LESS, 1, 1);
        quad_burst(2, 1);
      end
      drain();

      test("tile_and_state_back_to_back");
      for (int i = 0; i < 40; i++)
        random_item(40, 20, 25, 10, 5, 0, 20, 2);
      drain();

      run_model_case_issue();
      empty_flag_tiles();
      empty_flag_skid_entry();
      empty_flag_random_stalls();
    endtask

    // ==========================================================
    // Empty-tile flag
    // ==========================================================

    // one quad at position (qx, qy), nearer than every clear depth used here
    function triangle_t one_quad(int qx, int qy);
      return stimulus::cover_box(2 * qx, 2 * qx + 1, 2 * qy, 2 * qy + 1, 'h80, next_tag());
    endfunction

    task empty_flag_tiles();
      int since;

      test("empty_flag_tiles");
      ready_mode = READY_HIGH;
      since      = cycle;
      send_state(COMPARE_LESS, 1, 1);
      send_tile('hFFFFFF, 1200);
      send_tile('hFFFFFF, 1201);
      send_triangle(stimulus::cover_box(0, 3, 0, 3, 'h400000, next_tag()));
      send_tile('h000100, 1202);

      // every quad fails LESS against the clear depth 0x100
      send_triangle(stimulus::cover_box(0, 15, 0, 15, 'h200000, next_tag()));
      send_triangle(stimulus::random_triangle(random, 4, 24, 'h000200, 'hFFFFFE, next_tag()));
      send_triangle(stimulus::cover_box(4, 5, 4, 5, 'h000100, next_tag()), 3);
      send_tile('hFFFFFF, 1203);

      // dropped beats, STATE and a held TRI0 that a TILE drops
      send(stimulus::second_beat(one_quad(1, 1)));
      send(unknown_beat(5));
      send_state(COMPARE_LESS, 1, 1);
      send(stimulus::first_beat(one_quad(2, 2)));
      send_tile('hFFFFFF, 1204);

      // markers back to back, with and without idle cycles
      for (int k = 0; k < 6; k++)
        send_tile('hFFFFFF, 1205 + k, k % 3 == 2 ? 2 : 0);
      send_triangle(one_quad(7, 7));
      send_tile('hFFFFFF, 1211);
      send_triangle(one_quad(0, 0));
      send_triangle(one_quad(0, 0));
      send_tile('hFFFFFF, 1212);
      drain(8);

      expect_marker(1201, 1, since, "empty_flag_tiles, TILE behind TILE");
      expect_marker(1202, 0, since, "empty_flag_tiles, tile with quads");
      expect_marker(1203, 1, since, "empty_flag_tiles, every quad failed the depth test");
      expect_marker(1204, 1, since, "empty_flag_tiles, dropped beats and STATE only");
      for (int k = 0; k < 6; k++)
        expect_marker(1205 + k, 1, since, "empty_flag_tiles, markers back to back");
      expect_marker(1211, 0, since, "empty_flag_tiles, one quad");
      expect_marker(1212, 0, since, "empty_flag_tiles, quads at one position");
    endtask

    // With quad_ready low the output register holds the first word and the
    // window advances until the second entry is full, so the second word
    // waits in the skid entry, where its flag was formed before the first
    // word was transferred.
    task empty_flag_skid_entry();
      int          since, base;
      bit          first_marker;
      triangle_t   q;
      logic [63:0] held;

      test("empty_flag_skid_entry");
      send_state(COMPARE_LESS, 1, 1);
      for (int i = 0; i < 8; i++) begin
        base  = 1230 + 4 * i;
        since = cycle;
        send_tile('hFFFFFF, base);
        drain(8);
        ready_mode = READY_LOW;
        q = one_quad(i % 8, (3 * i) % 8);
        case (i % 4)
          0: begin
            send_triangle(q);
            send_tile('hFFFFFF, base + 1);
          end
          1: begin
            send_tile('hFFFFFF, base + 1);
            send_tile('hFFFFFF, base + 2);
          end
          2: begin
            send_triangle(q);
            send_tile('hFFFFFF, base + 1);
            send_tile('hFFFFFF, base + 2);
          end
          default: begin
            send_tile('hFFFFFF, base + 1);
            send_triangle(q);
            send_tile('hFFFFFF, base + 2);
          end
        endcase
        wait_sent();
        wait_cycles(40);

        // the port offers the first word, held
        held         = previous_quad_data;
        first_marker = i % 4 == 1 || i % 4 == 3;
        if (previous_quad_valid !== 1'b1 || held[63] !== first_marker ||
            (first_marker && int'(held[15:0]) != base + 1) || (!first_marker && int'(held[29:22]) != q.tag))
          bench_fail(cycle, $sformatf("empty_flag_skid_entry: the port does not hold the first word (valid %0b, %s)",
                                      previous_quad_valid, word_text(held)));

        // released in one cycle or in short pulses
        if (i >= 4) begin
          ready_mode    = READY_RANDOM;
          ready_percent = 30;
        end
        else
          ready_mode = READY_HIGH;
        drain(8);
        ready_mode = READY_HIGH;
        case (i % 4)
          0: expect_marker(base + 1, 0, since, "empty_flag_skid_entry, marker behind a held quad");
          1: begin
            expect_marker(base + 1, 1, since, "empty_flag_skid_entry, held marker");
            expect_marker(base + 2, 1, since, "empty_flag_skid_entry, marker behind a held marker");
          end
          2: begin
            expect_marker(base + 1, 0, since, "empty_flag_skid_entry, marker behind a held quad");
            expect_marker(base + 2, 1, since, "empty_flag_skid_entry, marker behind that marker");
          end
          default: begin
            expect_marker(base + 1, 1, since, "empty_flag_skid_entry, held marker");
            expect_marker(base + 2, 0, since, "empty_flag_skid_entry, marker behind a quad in the skid entry");
          end
        endcase
      end
    endtask

    // short tiles of every kind under random quad_ready
    task empty_flag_random_stalls();
      int empty_before, full_before;

      test("empty_flag_random_stalls");
      ready_mode    = READY_RANDOM;
      ready_percent = 35;
      empty_before  = flags.empty_markers;
      full_before   = flags.full_markers;
      send_state(COMPARE_LESS, 1, 1);
      for (int i = 0; i < 48; i++) begin
        send_tile(random.chance(30) ? 'h000100 : 'hFFFFFF, 1300 + i, random.chance(50) ? 0 : random.range(1, 3));
        for (int k = random.range(0, 3); k > 0; k--)
          case (random.range(0, 3))
            0: send_triangle(one_quad(random.range(0, 7), random.range(0, 7)), random.range(0, 2));
            1: send_triangle(stimulus::random_triangle(random, 1, 12, 'hFFFFFF, 'hFFFFFF, next_tag()));
            2: send(unknown_beat(kinds[random.range(0, 3)]), random.range(0, 2));
            default: send_state(COMPARE_LESS, 1, random.chance(50));
          endcase
      end
      drain(8);
      ready_mode = READY_HIGH;
      if (flags.empty_markers - empty_before < 8 || flags.full_markers - full_before < 8)
        bench_fail(cycle, $sformatf("empty_flag_random_stalls: %0d empty and %0d other markers, too few of either",
                                    flags.empty_markers - empty_before, flags.full_markers - full_before));
    endtask

    // ==========================================================
    // forwarding
    // ==========================================================

    // Quad order inside a block is (0,0), (0,1), (1,0), (1,1). With a
    // background given, the first triangle is written under ALWAYS and quad Q
    // is read back through EQUAL with the first plane and with the background
    // plane, so every forwarded sample must be exact.
    task forwarding_pair(int bx, int by, int corner, int overlap, int extent, int gap, int chain,
                         bit exact = 0, triangle_t background = '{default: 0}, bit merge = 0);
      int        cx, cy, qpx, qpy, corner_x, corner_y, sx, sy, cut, shift;
      int        x_min, x_max, y_min, y_max;
      longint    p1x, p1y, p2x, p2y;
      edge_t     e;
      triangle_t first, second, third;
      bit        corner_left;

      cx  = corner / 2;
      cy  = corner % 2;
      qpx = 4 * bx + 2 * cx;
      qpy = 4 * by + 2 * cy;
      corner_x = (4 * bx + 4 * cx) * 256;
      corner_y = (4 * by + 4 * cy) * 256;
      sx  = cx ? -1 : 1;
      sy  = cy ? -1 : 1;
      cut = random.range(80, 440);
      p1x = corner_x + sx * cut;
      p1y = corner_y;
      p2x = corner_x;
      p2y = corner_y + sy * cut;
      e   = stimulus::edge_through(p1x, p1y, p2x, p2y);
      corner_left = e.a * corner_x + e.b * corner_y + e.c > 0;

      // first triangle: the block or part of it, without the corner of quad Q
      case (extent)
        0: begin x_min = 4 * bx; x_max = 4 * bx + 3; y_min = 4 * by; y_max = 4 * by + 3; end
        1: begin x_min = qpx;    x_max = qpx + 1;    y_min = 4 * by; y_max = 4 * by + 3; end
        default: begin x_min = qpx; x_max = qpx + 1; y_min = qpy;    y_max = qpy + 1;    end
      endcase
      if (corner_left)
        first = stimulus::half_plane(p2x, p2y, p1x, p1y, x_min, x_max, y_min, y_max, 0, next_tag());
      else
        first = stimulus::half_plane(p1x, p1y, p2x, p2y, x_min, x_max, y_min, y_max, 0, next_tag());
      first = stimulus::with_plane_at(first, qpx, qpy, random.range('h3F0000, 'h410000),
                                      random.range(-'h40000, 'h40000), random.range(-'h40000, 'h40000));

      // second triangle: quad Q only, the complement, a wider corner or the same samples
      shift = overlap == 0 ? 0 : overlap == 1 ? random.range(40, 200) : -random.range(20, cut - 20);
      p1x   = corner_x + sx * (cut + shift);
      p2y   = corner_y + sy * (cut + shift);
      if (overlap == 3) begin
        second     = first;
        second.tag = next_tag();
      end
      else if (corner_left)
        second = stimulus::half_plane(p1x, p1y, p2x, p2y, qpx, qpx + 1, qpy, qpy + 1, 0, next_tag());
      else
        second = stimulus::half_plane(p2x, p2y, p1x, p1y, qpx, qpx + 1, qpy, qpy + 1, 0, next_tag());
      second = stimulus::with_box(second, qpx, qpx + 1, qpy, qpy + 1);
      second = stimulus::with_plane_at(second, qpx, qpy, random.range('h3F0000, 'h410000),
                                       random.range(-'h40000, 'h40000), random.range(-'h40000, 'h40000));

      if (exact) begin
        send_state(COMPARE_ALWAYS, 1, merge);
        send_triangle(first);
        send_state(COMPARE_EQUAL, 0, merge, gap);
        second     = stimulus::with_box(first, qpx, qpx + 1, qpy, qpy + 1);
        second.tag = next_tag();
        third      = stimulus::with_box(background, qpx, qpx + 1, qpy, qpy + 1);
        third.tag  = next_tag();
        send_triangle(second);
        send_triangle(third);
        return;
      end
      send_triangle(first);
      send_triangle(second, gap);
      if (chain) begin
        third = stimulus::cover_box(qpx, qpx + 1, qpy, qpy + 1, random.range('h3F0000, 'h410000), next_tag());
        send_triangle(third);
      end
    endtask

    task run_forwarding();
      int compare;
      int histogram [5];
      ready_mode = READY_HIGH;

      test("r4_forwarding_distance");
      for (int tile = 0; tile < 8; tile++) begin
        // a background of varied depths in every sample
        send_tile(random.range('hC00000, 'hFFFFFF), tile);
        send_state(COMPARE_ALWAYS, 1, 0);
        for (int layer = 0; layer < 2; layer++)
          send_triangle(stimulus::with_plane_at(stimulus::cover_box(0, 15, 0, 15, 0, next_tag()), 8, 8, 'h400000,
                                                random.range(-'h300000, 'h300000), random.range(-'h300000, 'h300000)));
        compare = tile % 4 == 3 ? COMPARE_GEQUAL : tile % 4 == 2 ? COMPARE_LEQUAL : COMPARE_LESS;
        send_state(compare, 1, tile % 2);
        for (int block = 0; block < 16; block++)
          forwarding_pair(block % 4, block / 4, random.range(0, 3), random.range(0, 3),
                          random.range(0, 2), random.chance(60) ? 0 : random.range(1, 3), random.chance(25));
        drain(8);
      end

      test("forwarding_exact");
      for (int tile = 0; tile < 4; tile++) begin
        triangle_t background;
        send_tile('hFFFFFF, 60 + tile);
        send_state(COMPARE_ALWAYS, 1, 0);
        background = stimulus::with_plane_at(stimulus::cover_box(0, 15, 0, 15, 0, next_tag()), 8, 8,
                                             random.range('h200000, 'hE00000),
                                             random.range(-'h300000, 'h300000), random.range(-'h300000, 'h300000));
        send_triangle(background);
        for (int block = 0; block < 16; block++)
          forwarding_pair(block % 4, block / 4, random.range(0, 3), 0, random.range(0, 2),
                          random.chance(60) ? 0 : random.range(1, 2), 0, 1, background, tile % 2);
        drain(8);
      end

      test("forwarding_complementary_quads");
      // every corner of every block at distances 1 to 4
      send_tile('hFFFFFF, 50);
      send_state(COMPARE_ALWAYS, 1, 0);
      send_triangle(stimulus::with_plane_at(stimulus::cover_box(0, 15, 0, 15, 0, next_tag()), 8, 8, 'h400000,
                                            'h2345, -'h1234));
      send_state(COMPARE_LESS, 1, 1);
      for (int block = 0; block < 16; block++)
        for (int corner = 0; corner < 4; corner++)
          forwarding_pair(block % 4, block / 4, corner, 0, 0, 0, 0);
      drain();

      // the runs must have met every forwarding source
      histogram = '{0, 0, 0, 0, 0};
      scoreboard.count_distances(histogram);
      $display("forwarding: sent quads at one address at issue distance 1: %0d, 2: %0d, 3: %0d, 4: %0d",
               histogram[1], histogram[2], histogram[3], histogram[4]);
      for (int distance = 1; distance <= 3; distance++)
        if (histogram[distance] == 0)
          bench_fail(cycle, $sformatf("no sent quads at one address at issue distance %0d", distance));

      run_model_cases_depth();
    endtask

    // ==========================================================
    // compare
    // ==========================================================

    task run_compare();
      triangle_t base, crossing, equal, probe;
      int        rx, ry, combo;
      longint    gx, gy;

      ready_mode = READY_HIGH;
      test("compare_functions");
      combo = 0;
      for (int compare = 0; compare < 8; compare++)
        for (int write = 0; write < 2; write++) begin
          rx = (combo % 2) * 8;
          ry = ((combo / 2) % 2) * 8;
          if (combo % 4 == 0)
            send_tile('h800000, combo);
          gx = random.range('h4000, 'h20000);
          gy = random.range(-'h20000, 'h20000);

          // stored depths: a sloped plane over the region
          send_state(COMPARE_ALWAYS, 1, 0);
          base = stimulus::with_plane_at(stimulus::cover_box(rx, rx + 7, ry, ry + 7, 0, next_tag()), rx + 4, ry + 4,
                                         'h800000, gx, gy);
          send_triangle(base);

          // crossing plane, equal plane and a flat depth under test
          send_state(compare, write, combo % 3 == 0);
          crossing = stimulus::with_plane_at(stimulus::cover_box(rx, rx + 7, ry, ry + 7, 0, next_tag()), rx + 4, ry + 4,
                                             'h800000, -gx, gy + 'h1000);
          send_triangle(crossing);
          equal = base;
          equal.tag = next_tag();
          equal = stimulus::with_box(equal, rx + 2, rx + 5, ry, ry + 7);
          send_triangle(equal);
          send_triangle(stimulus::cover_box(rx, rx + 7, ry + 3, ry + 4, 'h800000, next_tag()));

          // stored depths read back through EQUAL and LESS
          send_state(COMPARE_EQUAL, 0, 0);
          probe = base;
          probe.tag = next_tag();
          send_triangle(probe);
          probe = crossing;
          probe.tag = next_tag();
          send_triangle(probe);
          send_state(COMPARE_LESS, 0, 0);
          send_triangle(stimulus::cover_box(rx, rx + 7, ry, ry + 7, 'h800000, next_tag()));
          combo++;
        end
      drain();

      test("raise_then_less");
      // A raising triangle over one to four block columns, then LESS over
      // its last blocks while their quads are still in flight. Stale
      // farthest depths would reject the second triangle, so rejection must
      // be off until the raising quads are through.
      for (int i = 0; i < 16; i++) begin
        int raising, width, x_min, y_min;
        raising = i % 4 == 0 ? COMPARE_GREATER : i % 4 == 1 ? COMPARE_GEQUAL : i % 4 == 2 ? COMPARE_NOTEQUAL
                                                                                            : COMPARE_ALWAYS;
        width = i / 4 + 1;
        x_min = random.chance(50) ? 4 * width - 4 : 0;
        y_min = 4 * random.range(2, 3);
        send_tile('h100000, 320 + i);
        send_state(COMPARE_LESS, 1, 0);
        drain(8);
        send_state(raising, 1, 0);
        send_triangle(stimulus::cover_box(0, 4 * width - 1, 0, 15, 'h900000, next_tag()));
        send_state(COMPARE_LESS, i % 3 == 0 ? 0 : 1, 0);
        send_triangle(stimulus::cover_box(x_min, 4 * width - 1, y_min, 15, 'h500000, next_tag()));
        drain(8);
      end

      test("compare_flat_boundaries");
      // one stored depth, new depths one below, equal and one above
      for (int compare = 0; compare < 8; compare++) begin
        send_tile('h654321, 300 + compare);
        send_state(compare, compare % 2, 0);
        send_triangle(stimulus::cover_box(0, 3, 0, 3, 'h654320, next_tag()));
        send_triangle(stimulus::cover_box(4, 7, 0, 3, 'h654321, next_tag()));
        send_triangle(stimulus::cover_box(8, 11, 0, 3, 'h654322, next_tag()));
        send_triangle(stimulus::cover_box(0, 11, 0, 3, 'h654321, next_tag()));
      end
      drain();

      run_model_cases_rejection();
    endtask

    // ==========================================================
    // edges
    // ==========================================================

    task exactly_once(longint x0, longint y0, longint x1, longint y1,
                      int x_min, int x_max, int y_min, int y_max, string label);
      exactly_once_edge(stimulus::edge_through(x0, y0, x1, y1), x_min, x_max, y_min, y_max, label);
    endtask

    // both sides of one edge inside a box: every sample exactly once
    task exactly_once_edge(edge_t e, int x_min, int x_max, int y_min, int y_max, string label);
      triangle_t t, u;
      int        quad, hits, px, py;
      bit        in_box;
      longint    cx, cy, dx, dy, largest;

      // far edges from a line through the box centre in the edge's direction
      cx      = longint'(x_min + x_max + 1) * 128;
      cy      = longint'(y_min + y_max + 1) * 128;
      largest = (e.a < 0 ? -e.a : e.a) > (e.b < 0 ? -e.b : e.b) ? (e.a < 0 ? -e.a : e.a) : (e.b < 0 ? -e.b : e.b);
      dx      = e.b * 2048 / largest;
      dy      = -e.a * 2048 / largest;
      t = stimulus::with_edge(stimulus::half_plane(cx - dx, cy - dy, cx + dx, cy + dy, x_min, x_max, y_min, y_max,
                                                   'h400000, next_tag()), e);
      u = stimulus::with_edge(stimulus::half_plane(cx + dx, cy + dy, cx - dx, cy - dy, x_min, x_max, y_min, y_max,
                                                   'h400000, next_tag()), stimulus::edge_flip(e));
      check_box(t);
      check_box(u);
      collect_start();
      send_triangle(t);
      send_triangle(u);
      drain(4);
      collect = 0;
      // one loop over all 1024 samples, too long to be unrolled
      for (int index = 0; index < 1024; index++) begin
        quad   = index / 16;
        px     = 2 * (quad % 8) + (index / 4) % 2;
        py     = 2 * (quad / 8) + (index / 8) % 2;
        hits   = sample_hits[index];
        in_box = px >= x_min && px <= x_max && py >= y_min && py <= y_max;
        if (in_box ? hits != 1 : hits != 0)
          bench_fail(cycle, $sformatf("%s: sample %0d of pixel (%0d,%0d) covered %0d times, %s the box",
                                      label, index % 4, px, py, hits, in_box ? "inside" : "outside"));
      end
    endtask

    task run_edges();
      triangle_t t, u;
      edge_t     e, far1, far2;
      longint    x, y, dx, dy;
      int        px, py, s, depth;

      ready_mode = READY_HIGH;
      send_state(COMPARE_ALWAYS, 0, 0);

      test("fill_rule_axis_edges");
      for (int i = 0; i < 16; i++) begin
        px = random.range(1, 14);
        py = random.range(1, 14);
        s  = random.range(0, 3);
        x  = stimulus::sample_x(px, s);
        y  = stimulus::sample_y(py, s);
        // vertical and horizontal edges through a sample column or row, both directions
        exactly_once(x, 0, x, 4096, px - 1, px + 1, py - 1, py + 1, "vertical edge through samples, upward");
        exactly_once(x, 4096, x, 0, px - 1, px + 1, py - 1, py + 1, "vertical edge through samples, downward");
        exactly_once(0, y, 4096, y, px - 1, px + 1, py - 1, py + 1, "horizontal edge through samples, eastward");
        exactly_once(4096, y, 0, y, px - 1, px + 1, py - 1, py + 1, "horizontal edge through samples, westward");
      end

      test("fill_rule_sloped_edges");
      for (int i = 0; i < 24; i++) begin
        px = random.range(2, 13);
        py = random.range(2, 13);
        s  = random.range(0, 3);
        x  = stimulus::sample_x(px, s);
        y  = stimulus::sample_y(py, s);
        // slopes that pass through further sample points
        case (i % 6)
          0: begin dx = 32;  dy = 32;  end
          1: begin dx = 32;  dy = -32; end
          2: begin dx = 64;  dy = 32;  end
          3: begin dx = 32;  dy = 96;  end
          4: begin dx = -96; dy = 64;  end
          default: begin dx = random.range(-300, 300); dy = random.range(1, 300); end
        endcase
        exactly_once(x - 4 * dx, y - 4 * dy, x + 4 * dx, y + 4 * dy, px - 2, px + 2, py - 2, py + 2,
                     "sloped edge through a sample");
      end

      test("fill_rule_near_misses");
      // edges within a few units of the edge value from a sample, with small
      // and large coefficients, so that every bit near the sign decides
      for (int i = 0; i < 60; i++) begin
        edge_t  near;
        longint delta;
        int     kind;
        px    = random.range(1, 14);
        py    = random.range(1, 14);
        s     = random.range(0, 3);
        kind  = i % 3;
        near.a = kind == 0 ? 0 : random.chance(30) ? random.range(1, 64) : random.range(1, (1 << 20) - 1);
        near.b = kind == 1 ? 0 : random.chance(30) ? random.range(1, 64) : random.range(1, (1 << 20) - 1);
        if (random.chance(50)) near.a = -near.a;
        if (random.chance(50)) near.b = -near.b;
        case (random.range(0, 5))
          0: delta = 0;
          1: delta = random.chance(50) ? 1 : -1;
          2: delta = (64'sd1 <<< random.range(0, 12)) * (random.chance(50) ? 1 : -1);
          default: delta = random.range(-1024, 1024);
        endcase
        near.c = -(near.a * stimulus::sample_x(px, s) + near.b * stimulus::sample_y(py, s)) + delta;
        if (kind == 0)
          exactly_once_edge(near, 0, 15, py - 1, py + 1, "horizontal edge near a sample row");
        else if (kind == 1)
          exactly_once_edge(near, px - 1, px + 1, 0, 15, "vertical edge near a sample column");
        else
          exactly_once_edge(near, px - 1, px + 1, py - 1, py + 1, "sloped edge near a sample");
      end

      test("coverage_sign_sweep");
      // Every sample position of a block once per pass, each with an edge
      // whose value there is within a few units of zero, or a signed power
      // of two plus a random part, with random coefficients. The box is the
      // sample's pixel row across its block.
      for (int pass = 0; pass < 8; pass++)
        for (int position = 0; position < 64; position++) begin
          edge_t  near;
          longint delta, cx, cy, dx, dy, largest;
          int     bx, by, exponent;
          bx       = random.range(0, 3);
          by       = random.range(0, 3);
          px       = 4 * bx + position % 4;
          py       = 4 * by + (position / 4) / 4;
          s        = (position / 4) % 4;
          // the unit of the sign test is not known here, so every scale is tried
          exponent = random.range(0, 26);
          case (random.range(0, 3))
            0:       delta = random.range(-3, 3);
            1:       delta = (64'sd1 <<< exponent) + random.range(0, (1 << (exponent > 20 ? 20 : exponent)) - 1);
            default: delta = random.range(0, (1 << (exponent > 30 ? 30 : exponent)) - 1);
          endcase
          if (random.chance(50))
            delta = -delta;
          case (random.chance(20) ? 0 : random.range(1, 2))
            0: begin near.a = 0; near.b = random.range(1, (1 << 20) - 1); end
            1: begin near.a = random.range(1, (1 << 20) - 1); near.b = 0; end
            default: begin near.a = random.range(1, (1 << 20) - 1); near.b = random.range(1, (1 << 20) - 1); end
          endcase
          if (random.chance(50)) near.a = -near.a;
          if (random.chance(50)) near.b = -near.b;
          near.c  = -(near.a * stimulus::sample_x(px, s) + near.b * stimulus::sample_y(py, s)) + delta;
          cx      = longint'(px) * 256 + 128;
          cy      = longint'(py) * 256 + 128;
          largest = (near.a < 0 ? -near.a : near.a) > (near.b < 0 ? -near.b : near.b) ? (near.a < 0 ? -near.a : near.a)
                                                                                      : (near.b < 0 ? -near.b : near.b);
          dx      = near.b * 2048 / largest;
          dy      = -near.a * 2048 / largest;
          send_triangle(stimulus::with_edge(stimulus::half_plane(cx - dx, cy - dy, cx + dx, cy + dy, 4 * bx, 4 * bx + 3,
                                                                 py, py, 'h400000, next_tag()), near));
        end
      drain();

      test("shared_edges_large");
      // lines from far outside the tile, with coefficients near their range
      for (int i = 0; i < 12; i++) begin
        longint far_x, far_y;
        x     = random.range(0, 4096);
        y     = random.range(0, 4096);
        far_x = random.range(-200000, 200000);
        far_y = random.range(-200000, 200000);
        px    = random.range(0, 12);
        py    = random.range(0, 12);
        exactly_once_edge(stimulus::edge_through(far_x, far_y, 2 * x - far_x, 2 * y - far_y),
                          px, px + 3, py, py + 3, "shared edge from far outside the tile");
      end

      test("large_triangles");
      for (int i = 0; i < 24; i++) begin
        t = stimulus::large_triangle(random, 0, 'hFFFFFF, next_tag());
        check_box(t);
        send_triangle(t);
      end
      drain();

      test("shared_edges_random");
      for (int i = 0; i < 12; i++) begin
        x = random.range(0, 4096);
        y = random.range(0, 4096);
        dx = random.range(-2048, 2048);
        dy = random.range(-2048, 2048);
        if (dx == 0 && dy == 0)
          dy = 1;
        px = random.range(0, 11);
        py = random.range(0, 11);
        exactly_once(x, y, x + dx, y + dy, px, px + random.range(0, 4), py, py + random.range(0, 4),
                     "shared edge at random");
      end

      test("shared_edges_mesh");
      // two triangles of one quadrilateral with vertices on sample points
      for (int i = 0; i < 12; i++) begin
        int x0, y0, x1, y1, x2, y2, x3, y3, quad, hits;
        x0 = int'(stimulus::sample_x(random.range(0, 3), random.range(0, 3)));
        y0 = int'(stimulus::sample_y(random.range(0, 3), random.range(0, 3)));
        x1 = int'(stimulus::sample_x(random.range(10, 15), random.range(0, 3)));
        y1 = int'(stimulus::sample_y(random.range(0, 5), random.range(0, 3)));
        x2 = int'(stimulus::sample_x(random.range(10, 15), random.range(0, 3)));
        y2 = int'(stimulus::sample_y(random.range(10, 15), random.range(0, 3)));
        x3 = int'(stimulus::sample_x(random.range(0, 5), random.range(0, 3)));
        y3 = int'(stimulus::sample_y(random.range(10, 15), random.range(0, 3)));
        t = stimulus::vertices(x0, y0, x1, y1, x2, y2, 'h200000 << 8, 'h300000 << 8, 'h400000 << 8, next_tag());
        u = stimulus::vertices(x0, y0, x2, y2, x3, y3, 'h200000 << 8, 'h400000 << 8, 'h500000 << 8, next_tag());
        collect_start();
        send_triangle(t);
        send_triangle(u);
        drain(4);
        collect = 0;
        for (int index = 0; index < 1024; index++)
          if (sample_hits[index] > 1)
            bench_fail(cycle, $sformatf("shared mesh edge: sample %0d of quad %0d covered twice", index % 16, index / 16));
      end

      test("box_clipping");
      for (int i = 0; i < 24; i++) begin
        int x_min, x_max, y_min, y_max;
        t = stimulus::random_triangle(random, 4, 40, 0, 'hFFFFFF, next_tag());
        x_min = random.range(0, 15);
        y_min = random.range(0, 15);
        x_max = i % 6 == 0 ? x_min - random.range(1, x_min + 1) : random.range(x_min, 15);
        y_max = i % 6 == 3 ? y_min - random.range(1, y_min + 1) : random.range(y_min, 15);
        if (x_max < 0) x_max = 0;
        if (y_max < 0) y_max = 0;
        t = stimulus::with_box(t, x_min, x_max, y_min, y_max);
        check_box(t);
        send_triangle(t);
      end
      drain();

      test("r12_field_extremes");
      // vertices at both ends of their range
      send_triangle(stimulus::vertices(-262144, -262144, 262143, -262144, -262144, 262143,
                                       'h100000 << 8, 'hF00000 << 8, 'h800000 << 8, next_tag()));
      send_triangle(stimulus::vertices(262143, 262143, -262144, 262143, 262143, -262144,
                                       0, 'hFFFFFF << 8, 'h800000 << 8, next_tag()));
      send_triangle(stimulus::vertices(-262144, 1000, 262143, 1200, 262143, 1100,
                                       'h400000 << 8, 'h400000 << 8, 'h400000 << 8, next_tag()));
      // edge coefficients at both ends of their fields, through the tile
      for (int i = 0; i < 8; i++) begin
        longint a, b;
        a = i % 2 ? (64'sd1 <<< 20) - 1 : -(64'sd1 <<< 20);
        b = i % 4 >= 2 ? (64'sd1 <<< 20) - 1 : random.range(-1000, 1000);
        if (i >= 4) begin
          longint swap;
          swap = a;
          a    = b;
          b    = swap;
        end
        e.a  = a;
        e.b  = b;
        e.c  = -(a * stimulus::sample_x(random.range(2, 13), random.range(0, 3))
                 + b * stimulus::sample_y(random.range(2, 13), random.range(0, 3)));
        far1.a = 0;  far1.b = 1;  far1.c = 64'sd1 <<< 37;
        far2.a = 1;  far2.b = 0;  far2.c = 64'sd1 <<< 37;
        t = stimulus::from_edges(e, far1, far2, 0, 15, 0, 15, next_tag());
        t = stimulus::with_flat_depth(t, 'h300000 + i);
        send_triangle(t);
        send_triangle(stimulus::from_edges(stimulus::edge_flip(e), far1, far2, 0, 15, 0, 15, next_tag()));
      end
      // c at both ends: everything inside, nothing inside
      far1.a = 0;  far1.b = 0;  far1.c = (64'sd1 <<< 38) - 1;
      far2.a = 0;  far2.b = 0;  far2.c = -(64'sd1 <<< 38);
      send_triangle(stimulus::from_edges(far1, far1, far1, 0, 15, 0, 15, next_tag()));
      send_triangle(stimulus::from_edges(far1, far2, far1, 0, 15, 0, 15, next_tag()));
      drain();

      // gradients and z0 at both ends, probed against clear depths at both ends
      for (int i = 0; i < 8; i++) begin
        longint gx, gy, z0;
        gx = i % 2 ? (64'sd1 <<< 32) - 1 : -(64'sd1 <<< 32);
        gy = i % 4 >= 2 ? (64'sd1 <<< 32) - 1 : -(64'sd1 <<< 32);
        z0 = i >= 4 ? (64'sd1 <<< 38) - 1 : -(64'sd1 <<< 38);
        if (i == 6) z0 = -(gx * 8 + gy * 8);
        if (i == 7) z0 = -(gx * 3 + gy * 11) + 'h800000 * 256;
        t = stimulus::with_plane(stimulus::cover_box(0, 15, 0, 15, 0, next_tag()), z0, gx, gy);
        send_tile(i % 2 ? 0 : 'hFFFFFF, 400 + i);
        send_state(COMPARE_EQUAL, 0, 0);
        send_triangle(t);
        send_state(COMPARE_LESS, 0, 0);
        t.tag = next_tag();
        send_triangle(t);
        send_state(COMPARE_GREATER, 0, 0);
        t.tag = next_tag();
        send_triangle(t);
      end
      drain();

      test("edge_saturation_limits");
      // Edges with the largest coefficients whose value at one block's
      // origin lies near 2^31 or -2^31, just inside, on or beyond it. Over a
      // block's samples such an edge moves by less than 2^31 - 2^26, so blocks
      // past the limit lie wholly on one side and blocks short of it reach
      // the edge. Both sides of every edge must cover each sample once.
      send_state(COMPARE_ALWAYS, 0, 0);
      for (int i = 0; i < 24; i++) begin
        longint limit, delta, reach;
        int     bx, by;
        bit     high;
        bx    = random.range(0, 3);
        by    = random.range(0, 3);
        high  = i % 2;
        // one below the field's end in magnitude, so that the flipped edge fits too
        e.a   = high ? 1 - (64'sd1 <<< 20) : (64'sd1 <<< 20) - 1;
        e.b   = e.a;
        if (i % 6 >= 4) begin
          if (i % 12 < 6)
            e.a = e.a / 2 + random.range(-1000, 1000);
          else
            e.b = e.b / 2 + random.range(-1000, 1000);
        end
        limit = 64'sd1 <<< 31;
        reach = 992 * ((e.a < 0 ? -e.a : e.a) + (e.b < 0 ? -e.b : e.b));
        case (i % 4)
          0:       delta = random.range(-2, 2);
          1:       delta = random.range(1, 1 << 26);
          2:       delta = -random.range(1, 1 << 26);
          default: delta = reach - limit + random.range(-4096, 4096);
        endcase
        e.c = (high ? limit + delta : -(limit + delta)) - e.a * 1024 * bx - e.b * 1024 * by;
        exactly_once_edge(e, 0, 15, 0, 15, $sformatf("edge %0d at block (%0d,%0d), %0d from %s2^31 at its origin",
                                                      i, bx, by, delta, high ? "" : "-"));
      end

      test("depth_rounding_ties");
      for (int i = 0; i < 12; i++) begin
        longint z0, gx, gy;
        int     target;
        // an exact tie at sample 0 of pixel (4,4), X8 = 35 and Y8 = 33
        target = random.range(1, 'hFFFFFE);
        gx = i % 3 == 0 ? 0 : 8 * random.range(-4000, 4000);
        gy = i % 2 == 0 ? 0 : 8 * random.range(-4000, 4000);
        z0 = (2048 * longint'(target) - 1024 - gx * 35 - gy * 33) / 8;
        t = stimulus::with_plane(stimulus::cover_box(4, 5, 4, 5, 0, next_tag()), z0, gx, gy);
        for (int k = -1; k <= 1; k++) begin
          send_tile(target + k, 500 + i);
          send_state(COMPARE_EQUAL, 0, 0);
          t.tag = next_tag();
          send_triangle(t);
        end
      end
      drain();

      test("depth_exact_sweep");
      // Planes that stay within a few depth units over the tile, probed with
      // LESS and GREATER against a clear depth in their middle: every sample
      // shows on which side of it its rounded depth lies.
      for (int i = 0; i < 6; i++) begin
        longint gx, gy;
        int     middle;
        gx = random.range(-4096, 4096);
        gy = random.range(-4096, 4096);
        t  = stimulus::with_plane(stimulus::cover_box(0, 15, 0, 15, 0, next_tag()),
                                  (longint'(random.range('h100000, 'hE00000)) <<< 8) + random.range(0, 255), gx, gy);
        middle = stimulus::depth(t, 8, 8, i % 4);
        send_tile(middle, 650 + i);
        send_state(COMPARE_LESS, 0, 0);
        send_triangle(t);
        send_state(COMPARE_GREATER, 0, 0);
        t.tag = next_tag();
        send_triangle(t);
      end
      drain();

      test("depth_clamping");
      for (int i = 0; i < 8; i++) begin
        longint gx;
        gx = longint'(random.range('h100000, 'h800000)) <<< 8;
        // depth from below 0 to above 0xFFFFFF across the tile
        t = stimulus::with_plane_at(stimulus::cover_box(0, 15, 0, 15, 0, next_tag()), 8, 8, random.range(0, 'hFFFFFF),
                                    i % 2 ? gx : -gx, random.range(-'h1000, 'h1000));
        send_tile(i % 4 < 2 ? 0 : 'hFFFFFF, 600 + i);
        send_state(COMPARE_EQUAL, 0, 0);
        send_triangle(t);
        send_tile(i % 4 < 2 ? 1 : 'hFFFFFE, 600 + i);
        send_state(i % 4 < 2 ? COMPARE_LESS : COMPARE_GREATER, 0, 0);
        t.tag = next_tag();
        send_triangle(t);
      end
      drain();
    endtask

    // ==========================================================
    // malformed
    // ==========================================================

    // a triangle whose tag must never reach the east port
    function triangle_t doomed(int low, int high);
      triangle_t t;
      t = stimulus::random_triangle(random, low, high, 0, 'hFFFFFE, next_tag());
      forbidden_tag[t.tag] = 1;
      return t;
    endfunction

    function logic [191:0] unknown_beat(int kind);
      logic [191:0] data;
      data = random.bits192();
      data[191:189] = 3'(kind);
      return data;
    endfunction

    int kinds [4] = '{0, 5, 6, 7};
    int formed [$];

    // every triangle in formed must have reached the east port
    function void expect_formed(string name);
      foreach (formed[i])
        expect_tag(formed[i], name);
      formed.delete();
    endfunction

    // unknown beats between TRI0 and TRI1, with gaps, runs and back-pressure
    task unknown_keeps_tri0();
      triangle_t t, x, y;
      int        stalls_before, runs, code;

      test("unknown_keeps_tri0_pressure");
      // rounds of eight: none, tri_valid gaps, quad_ready stalls, stalls
      // with a full front end so that tri_ready falls
      send_state(COMPARE_ALWAYS, 0, 1);
      for (int round = 0; round < 4; round++) begin
        ready_mode     = round >= 2 ? READY_BURSTS : READY_HIGH;
        burst_low_max  = 12;
        burst_high_max = 4;
        stalls_before  = west_stalls;
        for (int i = 0; i < 8; i++) begin
          int idle_first, idle_second;
          idle_first  = round == 1 || i >= 4 ? random.range(1, 6) : 0;
          idle_second = round == 1 || i % 2 ? random.range(1, 6) : 0;
          if (round == 3)
            send_triangle(stimulus::cover_box(0, 15, 0, 15, 'h100000, next_tag()));
          t = stimulus::random_triangle(random, 1, 16, 0, 'hFFFFFE, next_tag());
          formed.push_back(t.tag);
          send(stimulus::first_beat(t), round == 1 ? random.range(1, 3) : 0);
          send(unknown_beat(kinds[i % 4]), idle_first);
          send(stimulus::second_beat(t), idle_second);
        end
        drain(8);
        if (round == 3 && west_stalls == stalls_before)
          bench_fail(cycle, "unknown_keeps_tri0_pressure: tri_ready never fell, the case was not reached");
        expect_formed($sformatf("unknown_keeps_tri0_pressure round %0d", round));
      end

      test("unknown_runs_keep_tri0");
      // two to six unknown beats in a row, every code, random gaps and quad_ready
      ready_mode    = READY_RANDOM;
      ready_percent = 50;
      for (int i = 0; i < 16; i++) begin
        t = stimulus::random_triangle(random, 1, 16, 0, 'hFFFFFE, next_tag());
        formed.push_back(t.tag);
        send(stimulus::first_beat(t), random.range(0, 2));
        runs = random.range(2, 6);
        for (int k = 0; k < runs; k++) begin
          code = k < 4 ? kinds[(i + k) % 4] : kinds[random.range(0, 3)];
          send(unknown_beat(code), random.chance(50) ? 0 : random.range(1, 3));
        end
        send(stimulus::second_beat(t), random.chance(50) ? 0 : random.range(1, 3));
      end
      drain(8);
      expect_formed("unknown_runs_keep_tri0");

      test("unknown_then_tri0_tile_state_drop");
      // a second TRI0, a TILE or a STATE between unknown beats still drops the held TRI0
      for (int i = 0; i < 12; i++) begin
        ready_mode = i % 2 ? READY_BURSTS : READY_HIGH;
        x = doomed(1, 16);
        send(stimulus::first_beat(x), 0);
        send(unknown_beat(kinds[i % 4]), i % 3);
        case (i % 3)
          0: begin
            y = stimulus::random_triangle(random, 1, 16, 0, 'hFFFFFE, next_tag());
            formed.push_back(y.tag);
            send(stimulus::first_beat(y), 0);
            send(unknown_beat(kinds[(i + 1) % 4]), 0);
            send(stimulus::second_beat(y), 0);
          end
          1: begin
            send_tile('hFFFFFF, 1400 + i);
            send(unknown_beat(kinds[(i + 2) % 4]), 0);
            send(stimulus::second_beat(x), 0);
          end
          default: begin
            send_state(COMPARE_ALWAYS, 0, i % 2);
            send(unknown_beat(kinds[(i + 3) % 4]), 0);
            send(stimulus::second_beat(x), 0);
          end
        endcase
        y = stimulus::random_triangle(random, 1, 16, 0, 'hFFFFFE, next_tag());
        formed.push_back(y.tag);
        send_triangle(y);
      end
      drain(8);
      expect_formed("unknown_then_tri0_tile_state_drop");
      ready_mode = READY_HIGH;
    endtask

    task run_malformed();
      triangle_t    t, u;
      logic [191:0] data, noise;

      ready_mode = READY_HIGH;
      clear_tag_checks();

      test("tri1_without_tri0");
      for (int i = 0; i < 4; i++) begin
        t = doomed(2, 16);
        send(stimulus::second_beat(t), i);
        send_triangle(stimulus::random_triangle(random, 2, 16, 0, 'hFFFFFE, next_tag()));
      end
      drain();

      test("tri0_then_tri0");
      for (int i = 0; i < 4; i++) begin
        t = doomed(2, 16);
        u = stimulus::random_triangle(random, 2, 16, 0, 'hFFFFFE, next_tag());
        send(stimulus::first_beat(t), 0);
        send(stimulus::first_beat(u), i);
        send(stimulus::second_beat(i % 2 ? u : t), 0);
      end
      drain();

      test("tri0_then_tile");
      for (int i = 0; i < 3; i++) begin
        t = doomed(2, 16);
        send(stimulus::first_beat(t), 0);
        send_tile('hFFFFFF - i, 700 + i, i);
        send(stimulus::second_beat(t), 0);
        send_triangle(stimulus::random_triangle(random, 2, 16, 0, 'hFFFFFE, next_tag()));
      end
      drain();

      test("tri0_then_state");
      for (int i = 0; i < 3; i++) begin
        t = doomed(2, 16);
        send(stimulus::first_beat(t), 0);
        send_state(i == 0 ? COMPARE_ALWAYS : COMPARE_LESS, i % 2, i % 2, i);
        send(stimulus::second_beat(t), 0);
        send_triangle(stimulus::random_triangle(random, 2, 16, 0, 'hFFFFFE, next_tag()));
      end
      send_state(COMPARE_LESS, 1, 1);
      drain();

      // ALWAYS without writes, so that every formed triangle sends its quads
      test("tri0_then_unknown");
      send_state(COMPARE_ALWAYS, 0, 1);
      for (int i = 0; i < 4; i++) begin
        t = stimulus::random_triangle(random, 2, 16, 0, 'hFFFFFE, next_tag());
        formed.push_back(t.tag);
        send(stimulus::first_beat(t), 0);
        send(unknown_beat(kinds[i]), i);
        send(stimulus::second_beat(t), 0);
        send_triangle(stimulus::random_triangle(random, 2, 16, 0, 'hFFFFFE, next_tag()));
      end
      drain();
      expect_formed("tri0_then_unknown");

      unknown_keeps_tri0();
      send_state(COMPARE_LESS, 1, 1);

      test("unknown_alone");
      for (int i = 0; i < 16; i++) begin
        data = unknown_beat(kinds[i % 4]);
        // payloads that would be valid TILE or TRI fields
        if (i % 3 == 0) begin
          noise = stimulus::tile(random.range(0, 'hFFFFFF), random.range(0, 65535));
          data[188:0] = noise[188:0];
        end
        if (i % 3 == 1) begin
          noise = stimulus::first_beat(stimulus::random_triangle(random, 2, 16, 0, 'hFFFFFE, 0));
          data[188:0] = noise[188:0];
        end
        send(data, random.range(0, 2));
        if (i % 4 == 3)
          send_triangle(stimulus::random_triangle(random, 2, 16, 0, 'hFFFFFE, next_tag()));
      end
      drain();

      test("reserved_bits_set");
      for (int i = 0; i < 8; i++) begin
        t = stimulus::random_triangle(random, 2, 16, 0, 'hFFFFFE, next_tag());
        data = stimulus::first_beat(t);
        data[188:186] = 3'(random.range(1, 7));
        send(data);
        data = stimulus::second_beat(t);
        data[188:186] = 3'(random.range(1, 7));
        send(data);
        noise = random.bits192();
        data = stimulus::tile(random.range('h800000, 'hFFFFFF), 800 + i);
        data[188:40] = noise[148:0];
        send(data);
        noise = random.bits192();
        data = stimulus::state(COMPARE_LEQUAL, 1, i % 2);
        data[188:5] = noise[183:0];
        send(data);
        send_triangle(stimulus::random_triangle(random, 2, 16, 0, 'hFFFFFE, next_tag()));
      end
      send_state(COMPARE_LESS, 1, 1);
      drain();

      test("tri0_idle_tri1");
      for (int i = 0; i < 4; i++)
        send_triangle(stimulus::random_triangle(random, 2, 16, 0, 'hFFFFFE, next_tag()), 0, random.range(3, 20));
      drain();

      test("malformed_mix_back_to_back");
      for (int i = 0; i < 60; i++)
        random_item(50, 5, 10, 5, 0, 30, 20, 2);
      drain();

      run_model_cases_packet();
    endtask

    // ==========================================================
    // review
    // ==========================================================

    task run_review();
      triangle_t t, u;
      int        depth, qx, qy;

      ready_mode = READY_HIGH;

      test("r1_tile_behind_full_queue");
      for (int i = 0; i < 4; i++) begin
        send_state(COMPARE_LESS, 1, 1);
        send_tile('hFFFFFF, 900 + 2 * i);
        send_triangle(stimulus::cover_box(0, 15, 0, 15 - 4 * i, 'h400000, next_tag()));
        send_tile('hFFFFFF, 901 + 2 * i);
        send_triangle(stimulus::cover_box(0, 15, 0, 15, 'h600000, next_tag()));
        drain(8);
      end

      test("r2_half_quad_farthest_depth");
      for (int i = 0; i < 4; i++) begin
        int row;
        row = 4 * i;
        send_tile('hFFFFFF, 910 + i);
        send_state(COMPARE_LESS, 1, 1);
        send_triangle(stimulus::cover_box(0, 15, row, row + 3, 'h800000, next_tag()));
        // the lower pixel row of every quad nearer, then the upper row between both depths
        send_triangle(stimulus::cover_box(0, 15, row, row, 'h400000, next_tag()));
        send_triangle(stimulus::cover_box(0, 15, row + 2, row + 2, 'h400000, next_tag()));
        send_triangle(stimulus::cover_box(0, 15, row + 1, row + 1, 'h600000, next_tag()));
        send_triangle(stimulus::cover_box(0, 15, row, row + 3, 'h600000, next_tag()));
        drain(8);
      end

      test("r3_merge_across_empty_tile");
      send_state(COMPARE_LESS, 1, 1);
      for (int i = 0; i < 12; i++) begin
        qx = random.range(0, 7);
        qy = random.range(0, 7);
        // first half of quad Q at the end of a tile, the other half after an empty tile
        t = stimulus::half_plane(2 * qx * 256 + 256, 2 * qy * 256, 2 * qx * 256 + 256, 2 * qy * 256 + 512,
                                 i % 3 == 0 ? 0 : 2 * qx, 2 * qx + 1, i % 3 == 0 ? 0 : 2 * qy, 2 * qy + 1,
                                 'h300000, next_tag());
        u = stimulus::half_plane(2 * qx * 256 + 256, 2 * qy * 256 + 512, 2 * qx * 256 + 256, 2 * qy * 256,
                                 2 * qx, 2 * qx + 1, 2 * qy, 2 * qy + 1, 'h300000, next_tag());
        send_tile('hFFFFFF, 920);
        send_triangle(t);
        send_tile('hFFFFFF, 921);
        if (i % 2 == 0)
          send_tile('hFFFFFF, 922);
        send_triangle(u);
        drain(8);
      end

      test("r5_equal_after_prepass");
      send_tile('h800000, 930);
      send_state(COMPARE_LESS, 1, 1);
      for (int i = 0; i < 6; i++)
        send_triangle(stimulus::with_plane_at(stimulus::random_triangle(random, 6, 24, 0, 'hFFFFFF, next_tag()), 8, 8,
                                              'h600000 - i * 'h10000, random.range(-'h20000, 'h20000),
                                              random.range(-'h20000, 'h20000)));
      drain(8);
      // the same planes under EQUAL, with the tile cleared to a depth on the slope
      send_tile('h800000, 931);
      send_state(COMPARE_EQUAL, 0, 1);
      for (int i = 0; i < 6; i++) begin
        t = stimulus::with_plane_at(stimulus::cover_box(0, 15, 0, 15, 0, next_tag()), 8, 8, 'h800000,
                                    random.range(-'h8000, 'h8000), random.range(-'h8000, 'h8000));
        send_triangle(t);
      end
      send_state(COMPARE_LESS, 1, 1);
      send_tile('h800000, 932);
      for (int i = 0; i < 6; i++) begin
        t = stimulus::with_plane_at(stimulus::random_triangle(random, 6, 24, 0, 'hFFFFFF, next_tag()), 8, 8, 'h700000,
                                    random.range(-'h20000, 'h20000), random.range(-'h20000, 'h20000));
        send_state(COMPARE_LESS, 1, 1);
        send_triangle(t);
        send_state(i % 2 ? COMPARE_EQUAL : COMPARE_LEQUAL, 0, 1);
        t.tag = next_tag();
        send_triangle(t);
      end
      send_state(COMPARE_LESS, 1, 1);
      drain();

      test("r7_macro_byte_lanes");
      // every byte of every sample row read back through EQUAL, one flipped bit at a time
      for (int row = 0; row < 2; row++) begin
        depth = row ? 'h3C5A96 : 'hA5C36E;
        send_tile('hFFFFFF, 940 + row);
        send_state(COMPARE_ALWAYS, 1, 0);
        send_triangle(stimulus::cover_box(2, 3, 2 + row, 2 + row, depth, next_tag()));
        send_triangle(stimulus::cover_box(10, 11, 10, 11, depth ^ 'h010101, next_tag()));
        send_state(COMPARE_EQUAL, 0, 0);
        for (int lane = 0; lane < 3; lane++)
          for (int bit_index = 0; bit_index < 8; bit_index += 3) begin
            send_triangle(stimulus::cover_box(2, 3, 2, 3, depth ^ (1 << (8 * lane + bit_index)), next_tag()));
            send_triangle(stimulus::cover_box(10, 11, 10, 11, depth ^ 'h010101 ^ (1 << (8 * lane + bit_index)), next_tag()));
          end
        send_triangle(stimulus::cover_box(2, 3, 2, 3, depth, next_tag()));
        send_triangle(stimulus::cover_box(10, 11, 10, 11, depth ^ 'h010101, next_tag()));
      end
      send_state(COMPARE_LESS, 1, 1);
      drain();

      test("r9_sample_depth_terms");
      // each sample's depth probed alone: clear to the model's depth, then EQUAL
      for (int plane = 0; plane < 4; plane++) begin
        longint gx, gy;
        qx = random.range(0, 7);
        qy = random.range(0, 7);
        case (plane)
          0: begin gx = 'h7FFFF3; gy = -'h654329; end
          1: begin gx = -(64'sd1 <<< 27) + 5; gy = (64'sd1 <<< 26) + 77; end
          2: begin gx = (64'sd1 <<< 32) - 1; gy = 3; end
          default: begin gx = random.range(-'h1000000, 'h1000000); gy = random.range(-'h1000000, 'h1000000); end
        endcase
        t = stimulus::with_plane_at(stimulus::cover_box(2 * qx, 2 * qx + 1, 2 * qy, 2 * qy + 1, 0, 0),
                                    2 * qx + 1, 2 * qy + 1, 'h800000, gx, gy);
        for (int s = 0; s < 16; s++) begin
          send_tile(stimulus::depth(t, 2 * qx + (s / 4) % 2, 2 * qy + s / 8, s % 4), 950 + s);
          send_state(COMPARE_EQUAL, 0, 0);
          t.tag = next_tag();
          send_triangle(t);
        end
      end
      send_state(COMPARE_LESS, 1, 1);
      drain();

      test("farthest_depth_per_quad");
      // Three quads of every block written near and one left at the clear
      // depth, then a triangle over the tile just in front of the clear
      // depth: only the untouched quads pass, and their blocks must not be
      // rejected. Each quad of a block is the untouched one in one round with
      // the clear depth 0xFFFFFF and in one with a random clear depth.
      for (int round = 0; round < 8; round++) begin
        int ux, uy, clear;
        ux    = round % 2;
        uy    = (round / 2) % 2;
        clear = round < 4 ? 'hFFFFFF : random.range('h900000, 'hFFFFFF);
        send_tile(clear, 970 + round);
        send_state(COMPARE_LESS, 1, 0);
        for (int by = 0; by < 4; by++) begin
          send_triangle(stimulus::cover_box(0, 15, 4 * by + 2 * (1 - uy), 4 * by + 2 * (1 - uy) + 1,
                                            'h100000 + by, next_tag()));
          for (int bx = 0; bx < 4; bx++)
            send_triangle(stimulus::cover_box(4 * bx + 2 * (1 - ux), 4 * bx + 2 * (1 - ux) + 1,
                                              4 * by + 2 * uy, 4 * by + 2 * uy + 1, 'h100000 + bx, next_tag()));
        end
        // one below the clear depth, so a farthest depth off by any amount rejects
        send_triangle(stimulus::cover_box(0, 15, 0, 15, clear - 1, next_tag()));
        drain(8);
      end

      test("r10_tile_behind_cleared_write");
      for (int i = 0; i < 12; i++) begin
        qx = random.range(0, 7);
        qy = random.range(0, 7);
        send_tile('hFFFFFF, 960);
        send_state(COMPARE_LESS, 1, i % 2);
        drain(4);
        // write into a cleared quad, TILE right behind, then the new tile's first quad there
        send_triangle(stimulus::cover_box(i % 3 == 0 ? 0 : 2 * qx, 2 * qx + 1, 2 * qy, 2 * qy + 1, 'h200000, next_tag()));
        send_tile('h300000, 961, 0);
        send_triangle(stimulus::cover_box(2 * qx, 2 * qx + 1, 2 * qy, 2 * qy + 1, 'h250000, next_tag()), i % 4 == 1 ? 1 : 0);
        send_triangle(stimulus::cover_box(2 * qx, 2 * qx + 1, 2 * qy, 2 * qy + 1, 'h240000, next_tag()));
        drain(8);
      end

      review_forwarding_unwritten();
      review_counted_at_issue();
    endtask

    function string compare_name(int compare);
      case (compare)
        COMPARE_NEVER:    return "NEVER";
        COMPARE_LESS:     return "LESS";
        COMPARE_EQUAL:    return "EQUAL";
        COMPARE_LEQUAL:   return "LEQUAL";
        COMPARE_GREATER:  return "GREATER";
        COMPARE_NOTEQUAL: return "NOTEQUAL";
        COMPARE_GEQUAL:   return "GEQUAL";
        default:          return "ALWAYS";
      endcase
    endfunction

    // cycle of the sent word at a quad that carries a tag, from output start on, or -1
    function int word_cycle_since(int tag, int quad, int start);
      for (int o = scoreboard.outputs.size() - 1; o >= start; o--) begin
        if (scoreboard.outputs[o].word[63] || word_quad(scoreboard.outputs[o].word) != quad)
          continue;
        for (int p = 0; p < 4; p++)
          if (scoreboard.outputs[o].word[6 + 4*p +: 4] != 0 && scoreboard.outputs[o].word[22 + 8*p +: 8] == tag)
            return scoreboard.outputs[o].cycle;
      end
      return -1;
    endfunction

    function int words_since(int tag, int start);
      int count;
      count = 0;
      for (int o = start; o < scoreboard.outputs.size(); o++) begin
        if (scoreboard.outputs[o].word[63])
          continue;
        for (int p = 0; p < 4; p++)
          if (scoreboard.outputs[o].word[6 + 4*p +: 4] != 0 && scoreboard.outputs[o].word[22 + 8*p +: 8] == tag) begin
            count++;
            break;
          end
      end
      return count;
    endfunction

    // ----------------------------------------------------------
    // Rows that the older quad did not write
    // ----------------------------------------------------------

    // A covers quads P and Q of block (bx, by) in pixel row 2, row 3 or
    // both of the block (rows bit 0 and bit 1), Q last, and B covers Q. The
    // rows of Q hold row_depth, from the clear depth where that bit of
    // cleared is set and from a write elsewhere. B must see row_depth in
    // every row that A did not write, and A's depth in the rows it wrote.
    task forward_unwritten(int compare, bit write_enable, int a_depth, int b_depth, int p_depth,
                           int row_depth [2], int cleared, int rows, int wanted, ref int reached [6]);
      int        bx, by, p, q, clear, start, first, last, younger, distance;
      string     label;
      triangle_t a, b;

      bx    = random.range(0, 3);
      by    = random.range(0, 3);
      p     = 8 * (2 * by + 1) + 2 * bx;
      q     = p + 1;
      label = $sformatf("%s with writes %0d, A 0x%03h over rows %0d, B 0x%03h, Q 0x%03h and 0x%03h cleared %0d, quad %0d",
                        compare_name(compare), write_enable, a_depth, rows, b_depth, row_depth[0], row_depth[1],
                        cleared, q);

      // stored depths
      clear = cleared[0] ? row_depth[0] : cleared[1] ? row_depth[1] : p_depth;
      send_tile(clear, 1000 + wanted);
      send_state(COMPARE_ALWAYS, 1, 0);
      if (p_depth != clear)
        send_triangle(stimulus::cover_box(4 * bx, 4 * bx + 1, 4 * by + 2, 4 * by + 3, p_depth, next_tag()));
      for (int row = 0; row < 2; row++)
        if (!cleared[row])
          send_triangle(stimulus::cover_box(4 * bx + 2, 4 * bx + 3, 4 * by + 2 + row, 4 * by + 2 + row,
                                            row_depth[row], next_tag()));
      drain(4);

      // A, then B after wanted - 1 idle cycles
      a = stimulus::cover_box(4 * bx, 4 * bx + 3, rows[0] ? 4 * by + 2 : 4 * by + 3, rows[1] ? 4 * by + 3 : 4 * by + 2,
                              a_depth, next_tag());
      b = stimulus::cover_box(4 * bx + 2, 4 * bx + 3, 4 * by + 2, 4 * by + 3, b_depth, next_tag());
      start = scoreboard.outputs.size();
      send_state(compare, write_enable, 0);
      send_triangle(a);
      send_triangle(b, wanted - 1);
      drain(8);

      // P passes in every case, and A's two quads issue in consecutive
      // cycles, so P's word gives A's issue at Q when Q fails
      first   = word_cycle_since(a.tag, p, start);
      last    = word_cycle_since(a.tag, q, start);
      younger = word_cycle_since(b.tag, q, start);
      if (first < 0 || younger < 0) begin
        bench_fail(cycle, $sformatf("%s: %s sent no word, the issue distance is unknown", label, first < 0 ? "A" : "B"));
        return;
      end
      if (last >= 0 && last != first + 1)
        bench_fail(cycle, $sformatf("%s: A's quads left %0d cycles apart, not 1", label, last - first));
      distance = younger - first - 1;
      reached[distance < 0 ? 0 : distance > 5 ? 5 : distance]++;
      if (scoreboard.verbose)
        $display("%s: issue distance %0d", label, distance);
      if (distance != wanted)
        bench_fail(cycle, $sformatf("%s: issue distance %0d, wanted %0d", label, distance, wanted));
    endtask

    task review_forwarding_unwritten();
      int compare, a_depth, b_depth, p_depth;
      int row_depth [2];
      int reached [6];
      bit write_enable;

      for (int variant = 0; variant < 5; variant++) begin
        if (variant == 0)
          test("review_forward_write_disabled");
        if (variant == 3)
          test("review_forward_failing_write");
        // Q holds 0x800 in every row, except in the last variant, where A
        // writes row 0 and fails in row 1
        row_depth = '{'h800, 'h800};
        case (variant)
          0: begin compare = COMPARE_LESS;    write_enable = 0; a_depth = 'h100; b_depth = 'h400; p_depth = 'hFFFFFF; end
          1: begin compare = COMPARE_GREATER; write_enable = 0; a_depth = 'h900; b_depth = 'h880; p_depth = 'h000000; end
          2: begin compare = COMPARE_EQUAL;   write_enable = 0; a_depth = 'h100; b_depth = 'h800; p_depth = 'h100;    end
          3: begin compare = COMPARE_EQUAL;   write_enable = 1; a_depth = 'h100; b_depth = 'h800; p_depth = 'h100;    end
          default: begin
            compare      = COMPARE_LESS;
            write_enable = 1;
            a_depth      = 'h900;
            b_depth      = 'h880;
            p_depth      = 'hFFFFFF;
            row_depth    = '{'hFFFFFF, 'h800};
          end
        endcase
        reached = '{0, 0, 0, 0, 0, 0};
        for (int cleared = 0; cleared < 4; cleared++)
          for (int rows = 1; rows <= 3; rows++)
            for (int wanted = 1; wanted <= 4; wanted++)
              if (cleared != 3 || row_depth[0] == row_depth[1])
                forward_unwritten(compare, write_enable, a_depth, b_depth, p_depth, row_depth, cleared, rows, wanted,
                                  reached);
        $display("%s with writes %0d, A 0x%03h, B 0x%03h: issue distance 1: %0d, 2: %0d, 3: %0d, 4: %0d, other: %0d",
                 compare_name(compare), write_enable, a_depth, b_depth, reached[1], reached[2], reached[3], reached[4],
                 reached[0] + reached[5]);
      end
    endtask

    // ----------------------------------------------------------
    // Rejection right behind raising triangles and TILEs
    // ----------------------------------------------------------

    // Five of the latency run's review needles, each covered only in the
    // last block that the scanner keeps, a wedge that covers block (3,3)
    // whole behind three empty blocks, and block (3,3) alone in a box over
    // the tile, so that three block rows without a kept block come first.
    function triangle_t review_needle_shape(int index);
      case (index)
        0:       return stimulus::vertices(256, 0, 4352, 4096, 4352, 4016, 0, 0, 0, next_tag());
        1:       return stimulus::vertices(1487, 4360, 7578, -177, 7294, -23, 0, 0, 0, next_tag());
        2:       return stimulus::vertices(2424, 4236, -3476, 177, -3711, 31, 0, 0, 0, next_tag());
        3:       return stimulus::vertices(3476, 812, -726, 4187, -60, 3636, 0, 0, 0, next_tag());
        4:       return stimulus::vertices(993, 638, 4823, 6330, 4727, 6234, 0, 0, 0, next_tag());
        5:       return stimulus::vertices(3034, 3034, 13274, 3514, 3514, 13274, 0, 0, 0, next_tag());
        default: return stimulus::with_box(stimulus::vertices(3050, 3050, 20000, 3050, 3050, 20000, 0, 0, 0, next_tag()),
                                           0, 15, 0, 15);
      endcase
    endfunction

    // G raises the samples of its last issued block from the clear depth
    // 0x100 to 0x800 under GREATER, and L at 0x400 under LESS follows after
    // gap idle cycles. The block's farthest depth stays 0x100 until G's
    // update, and L would be rejected at it, so G must hold rejection off
    // from the cycle in which the scanner tests that block's row.
    task raise_then_less(int shape, bit whole_block, int gap);
      int        blocks [$];
      int        last, index, start, samples;
      string     label;
      triangle_t g, l;

      g = stimulus::with_flat_depth(review_needle_shape(shape), 'h800);
      surviving_blocks(g, blocks);
      last  = blocks.size() > 0 ? blocks[blocks.size() - 1] : 0;
      label = $sformatf("G %s, last block %0d, L %s, %0d idle cycles",
                        shape < 5 ? $sformatf("needle %0d", shape) : shape == 5 ? "wedge" : "block in a box over the tile",
                        last, whole_block ? "over that block" : "on G's samples", gap);
      samples = block_samples(g, last);
      if ((blocks.size() < 2 && last / 4 == g.y_min / 4) || samples == 0 || (shape >= 5 && samples != 64))
        bench_fail(cycle, $sformatf("%s: the last of %0d blocks kept holds %0d samples", label, blocks.size(), samples));
      for (int i = 0; i < blocks.size() - 1; i++)
        if (block_samples(g, blocks[i]) != 0)
          bench_fail(cycle, $sformatf("%s: block %0d ahead of the last one holds samples", label, blocks[i]));
      if (whole_block)
        l = stimulus::cover_box(4 * (last % 4), 4 * (last % 4) + 3, 4 * (last / 4), 4 * (last / 4) + 3, 'h400, next_tag());
      else begin
        l     = stimulus::with_flat_depth(g, 'h400);
        l.tag = next_tag();
      end

      send_tile('h100, 1100);
      send_state(COMPARE_LESS, 1, 0);
      drain(4);
      index = model.triangles;
      start = scoreboard.outputs.size();
      send_state(COMPARE_GREATER, 1, 0);
      send_triangle(g);
      send_state(COMPARE_LESS, 1, 0, gap);
      send_triangle(l);
      drain(8);

      if (!scoreboard.tri1_cycle.exists(index + 1) ||
          scoreboard.tri1_cycle[index + 1] - scoreboard.tri1_cycle[index] != 3 + gap)
        bench_fail(cycle, $sformatf("%s: L's TRI1 not %0d cycles after G's", label, 3 + gap));
      if (words_since(l.tag, start) == 0)
        bench_fail(cycle, $sformatf("%s: L sent no word", label));
    endtask

    task review_counted_at_issue();
      int        index, start;
      triangle_t l;

      test("review_raise_counted_at_issue");
      for (int gap = 0; gap < 3; gap++)
        for (int shape = 0; shape < 7; shape++)
          for (int whole_block = 0; whole_block < 2; whole_block++)
            raise_then_less(shape, whole_block, gap);

      // A TILE passes the scanner ahead of L, and until the TILE's update
      // every farthest depth is the old clear depth 0x100, at which L would be
      // rejected.
      test("review_tile_counted_at_issue");
      for (int gap = 0; gap < 3; gap++)
        for (int shape = 0; shape < 4; shape++) begin
          send_tile('h100, 1110);
          send_state(COMPARE_LESS, 1, 0);
          drain(4);
          case (shape)
            0: l = stimulus::with_flat_depth(review_needle_shape(0), 'h400);
            1: l = stimulus::with_flat_depth(review_needle_shape(5), 'h400);
            2: l = stimulus::cover_box(0, 3, 0, 3, 'h400, next_tag());
            default: l = stimulus::cover_box(0, 15, 0, 15, 'h400, next_tag());
          endcase
          index = model.triangles;
          start = scoreboard.outputs.size();
          send_tile('h800, 1111);
          send_triangle(l, gap);
          drain(8);
          if (!scoreboard.tri1_cycle.exists(index) || scoreboard.tri1_cycle[index] - tile_cycle != 2 + gap)
            bench_fail(cycle, $sformatf("L of shape %0d not %0d cycles behind the TILE", shape, 2 + gap));
          if (words_since(l.tag, start) == 0)
            bench_fail(cycle, $sformatf("L of shape %0d behind the TILE sent no word", shape));
        end
    endtask

    // ==========================================================
    // Model-check cases
    // ==========================================================

    // tiny triangle around one sample point, covering that sample only
    function triangle_t one_sample(int px, int py, int sample, int depth, int tag);
      longint x, y;
      x = stimulus::sample_x(px, sample);
      y = stimulus::sample_y(py, sample);
      return stimulus::with_flat_depth(stimulus::vertices(int'(x) - 8, int'(y) - 8, int'(x) + 8, int'(y) - 8,
                                                          int'(x), int'(y) + 8, 0, 0, 0, tag), depth);
    endfunction

    // cycle of the last sent word at a quad that carries a tag, or -1
    function int word_cycle(int tag, int quad);
      for (int o = scoreboard.outputs.size() - 1; o >= 0; o--) begin
        if (scoreboard.outputs[o].word[63] || word_quad(scoreboard.outputs[o].word) != quad)
          continue;
        for (int p = 0; p < 4; p++)
          if (scoreboard.outputs[o].word[6 + 4*p +: 4] != 0 && scoreboard.outputs[o].word[22 + 8*p +: 8] == tag)
            return scoreboard.outputs[o].cycle;
      end
      return -1;
    endfunction

    // box of the last one, two or four quads of block (bx, by), quad (1,1) last
    function void extent_box(int bx, int by, int extent, output int x_min, output int x_max,
                             output int y_min, output int y_max);
      x_min = extent == 4 ? 4 * bx : 4 * bx + 2;
      x_max = 4 * bx + 3;
      y_min = extent == 1 ? 4 * by + 2 : 4 * by;
      y_max = 4 * by + 3;
    endfunction

    // Cases 1 and 2: A writes quad Q as its last quad, B reads one sample of
    // it right behind. Under NOTEQUAL B sits at the clear depth and is sent
    // only when it sees A's depth; under LESS B lies behind A and must fail.
    // The NOTEQUAL words give the issue distance of every pair.
    task model_case_forwarding(string name, int wanted);
      int        x_min, x_max, y_min, y_max, bx, by, quad, first, second, depth;
      bit        seen;
      triangle_t a, b;
      test(name);
      seen = 0;
      for (int extent = 1; extent <= 4; extent *= 2)
        for (int gap = 0; gap <= 3; gap++)
          for (int variant = 0; variant < 2; variant++) begin
            bx    = random.range(0, 3);
            by    = random.range(0, 3);
            quad  = 8 * (2 * by + 1) + 2 * bx + 1;
            depth = random.range('h100000, 'hE00000);
            extent_box(bx, by, extent, x_min, x_max, y_min, y_max);
            send_tile('hFFFFFF, 70);
            send_state(variant ? COMPARE_NOTEQUAL : COMPARE_LESS, 1, 0);
            drain(4);
            a = stimulus::cover_box(x_min, x_max, y_min, y_max, depth, next_tag());
            b = one_sample(4 * bx + 2 + random.range(0, 1), 4 * by + 2 + random.range(0, 1), random.range(0, 3),
                           variant ? 'hFFFFFF : depth + 1, next_tag());
            send_triangle(a);
            send_triangle(b, gap);
            drain(8);
            if (variant) begin
              first  = word_cycle(a.tag, quad);
              second = word_cycle(b.tag, quad);
              if (scoreboard.verbose)
                $display("%s: extent %0d, gap %0d, issue distance %0d", name, extent, gap, second - first);
              if (first >= 0 && second >= 0 && second - first == wanted)
                seen = 1;
            end
          end
      if (!seen)
        bench_fail(cycle, $sformatf("%s: no pair reached issue distance %0d", name, wanted));
    endtask

    // Cases 3 to 5: A writes quad Q, a TILE follows, and the new tile's first
    // quad at Q must see the new clear depth. B lies between A's depth and
    // the new clear depth, so any stale source makes it fail.
    task model_case_tile(string name, int idle, bit one_sample_each);
      int        x_min, x_max, y_min, y_max, bx, by, old_clear, depth, clear;
      triangle_t a, b;
      test(name);
      for (int extent = 1; extent <= 4; extent *= 2)
        for (int gap = idle; gap <= idle + 2; gap++) begin
          bx        = random.range(0, 3);
          by        = random.range(0, 3);
          old_clear = random.range('h100000, 'h300000);
          depth     = random.range('h080000, old_clear - 1);
          clear     = random.range('h600000, 'hFFFFFF);
          extent_box(bx, by, extent, x_min, x_max, y_min, y_max);
          send_tile(old_clear, 80);
          send_state(COMPARE_LESS, 1, 0);
          drain(4);
          if (one_sample_each) begin
            // A writes sample 1 of row 0, B reads sample 0 of that row
            a = one_sample(4 * bx + 2, 4 * by + 2, 1, depth, next_tag());
            b = one_sample(4 * bx + 2, 4 * by + 2, 0, random.range(old_clear, clear - 1), next_tag());
          end
          else begin
            a = stimulus::cover_box(x_min, x_max, y_min, y_max, depth, next_tag());
            b = stimulus::cover_box(4 * bx + 2, 4 * bx + 3, 4 * by + 2, 4 * by + 3,
                                    random.range(depth + 1, clear - 1), next_tag());
          end
          send_triangle(a);
          send_tile(clear, 81, gap);
          send_triangle(b);
          drain(8);
        end
    endtask

    task run_model_cases_depth();
      model_case_forwarding("mc1_forward_from_w", 1);
      model_case_forwarding("mc2_forward_word_that_left_w", 2);
      model_case_tile("mc3_tile_set_wins_over_clear", 0, 0);
      model_case_tile("mc4_epoch_of_forwarding_source", 0, 1);
      model_case_tile("mc5_clear_bit_taken_in_d1", 1, 0);
    endtask

    task run_model_cases_rejection();
      int bx, by, qx, qy, low, high, middle;

      test("mc6_uncovered_row_keeps_old_farthest");
      for (int i = 0; i < 8; i++) begin
        bx  = random.range(0, 3);
        by  = random.range(0, 3);
        qx  = 2 * bx + random.range(0, 1);
        qy  = 2 * by + random.range(0, 1);
        low = random.range('h100000, 'h800000);
        send_tile('hFFFFFF, 90);
        send_state(COMPARE_LESS, 1, 0);
        // the other quads of the block, then samples 0 and 1 of row 0 of this one
        for (int other = 0; other < 4; other++)
          if (2 * bx + other % 2 != qx || 2 * by + other / 2 != qy)
            send_triangle(stimulus::cover_box(4 * bx + 2 * (other % 2), 4 * bx + 2 * (other % 2) + 1,
                                              4 * by + 2 * (other / 2), 4 * by + 2 * (other / 2) + 1,
                                              low, next_tag()));
        send_triangle(one_sample(2 * qx, 2 * qy, 0, low, next_tag()));
        send_triangle(one_sample(2 * qx, 2 * qy, 1, low, next_tag()), i % 3);
        send_triangle(stimulus::cover_box(2 * qx, 2 * qx + 1, 2 * qy, 2 * qy + 1,
                                          random.range(low + 1, 'hFFFFFE), next_tag()), i % 4);
        drain(8);
      end

      test("mc7_tile_counter");
      for (int gap = 0; gap < 8; gap++) begin
        bx  = random.range(0, 3);
        by  = random.range(0, 3);
        low = random.range('h100000, 'h800000);
        send_tile('hFFFFFF, 91);
        send_state(COMPARE_LESS, 1, 0);
        send_triangle(stimulus::cover_box(4 * bx, 4 * bx + 3, 4 * by, 4 * by + 3, low, next_tag()));
        send_tile('hFFFFFF, 92, gap % 4);
        send_triangle(stimulus::cover_box(4 * bx, 4 * bx + 3, 4 * by, 4 * by + 3,
                                          random.range(low + 1, 'hFFFFFE), next_tag()), gap / 4);
        drain(8);
      end

      // cases 8 and 9: GREATER raises one quad of a lowered block, and LESS
      // between the old and the raised depth follows at 0 to 12 idle cycles
      for (int gap = 0; gap <= 12; gap++) begin
        if (gap == 0)
          test("mc8_raise_counter");
        if (gap == 1)
          test("mc9_raise_counter_until_update");
        bx     = random.range(0, 3);
        by     = random.range(0, 3);
        qx     = 2 * bx + random.range(0, 1);
        qy     = 2 * by + random.range(0, 1);
        low    = random.range('h100000, 'h400000);
        high   = random.range('hA00000, 'hF00000);
        middle = random.range(low + 1, high - 1);
        send_tile('hFFFFFF, 93);
        send_state(COMPARE_LESS, 1, 0);
        send_triangle(stimulus::cover_box(4 * bx, 4 * bx + 3, 4 * by, 4 * by + 3, low, next_tag()));
        drain(8);
        send_state(COMPARE_GREATER, 1, 0);
        send_triangle(stimulus::cover_box(2 * qx, 2 * qx + 1, 2 * qy, 2 * qy + 1, high, next_tag()));
        send_state(COMPARE_LESS, gap % 2, 0);
        send_triangle(stimulus::cover_box(2 * qx, 2 * qx + 1, 2 * qy, 2 * qy + 1, middle, next_tag()), gap);
        drain(8);
      end
    endtask

    // case 10: a quad and TILEs back to back with the east port stalled
    task run_model_case_issue();
      test("mc10_issue_counts_the_issued_item");
      for (int i = 0; i < 6; i++) begin
        ready_mode = READY_LOW;
        send_tile('hFFFFFF, 100);
        send_state(COMPARE_LESS, 1, 1);
        wait_sent();
        wait_cycles(i * 3);
        send_triangle(stimulus::cover_box(2 * i, 2 * i + 1, 2 * i, 2 * i + 1, 'h400000, next_tag()));
        for (int k = 0; k < 4 + i; k++)
          send_tile('hFFFFFF - k, 101 + k);
        send_triangle(stimulus::cover_box(0, 15, 2 * i, 2 * i + 1, 'h300000, next_tag()));
        wait_sent();
        wait_cycles(40);
        ready_mode = READY_HIGH;
        drain(8);
      end
    endtask

    // cases 11 and 12: back-pressure at the west port with malformed pairs
    task run_model_cases_packet();
      triangle_t a, x, y;
      int        stalls_before;

      test("mc11_skid_entry");
      for (int i = 0; i < 4; i++) begin
        // whole-tile triangles fill the stages behind the input
        for (int k = 0; k < 3; k++)
          send_triangle(stimulus::cover_box(0, 15, 0, 15, 'h100000 + k, next_tag()));
        a = stimulus::random_triangle(random, 1, 8, 0, 'hFFFFFE, next_tag());
        x = doomed(1, 8);
        y = stimulus::random_triangle(random, 1, 8, 0, 'hFFFFFE, next_tag());
        stalls_before = west_stalls;
        send_triangle(a);
        send(stimulus::first_beat(x));
        send(stimulus::first_beat(y), i % 2);
        send(stimulus::second_beat(y));
        drain(8);
        if (west_stalls == stalls_before)
          bench_fail(cycle, "mc11_skid_entry: tri_ready never fell, the case was not reached");
      end

      // From release 1.3 on only the TILE drops x, and x behind an unknown
      // beat must be sent. ALWAYS without writes makes every quad visible.
      test("mc12_tile_or_unknown_drops_tri0");
      send_state(COMPARE_ALWAYS, 0, 1);
      for (int i = 0; i < 6; i++) begin
        if (i >= 3)
          for (int k = 0; k < 2; k++)
            send_triangle(stimulus::cover_box(0, 15, 0, 15, 'h100000 + k, next_tag()));
        if (i % 3 == 0)
          x = doomed(1, 8);
        else begin
          x = stimulus::random_triangle(random, 1, 8, 0, 'hFFFFFE, next_tag());
          formed.push_back(x.tag);
        end
        send(stimulus::first_beat(x));
        if (i % 3 == 0)
          send_tile('hFFFFFF, 110 + i);
        else
          send(unknown_beat(i % 3 == 1 ? 0 : 6));
        send(stimulus::second_beat(x));
        send_triangle(stimulus::random_triangle(random, 1, 8, 0, 'hFFFFFE, next_tag()));
        drain(8);
      end
      expect_formed("mc12_tile_or_unknown_drops_tri0");
      send_state(COMPARE_LESS, 1, 1);
    endtask

    // cases 13 and 14: beats offered across short resets
    task run_model_cases_reset();
      triangle_t t;

      test("mc13_ready_held_low_at_release");
      for (int i = 0; i < 3; i++) begin
        for (int k = 0; k < 30; k++)
          send_triangle(stimulus::random_triangle(random, 1, 4, 0, 'hFFFFFE, next_tag()));
        wait_cycles(random.range(2, 12));
        apply_reset(1);
        wait_cycles(4);
        if (beat_at_release != reset_end + 2)
          bench_fail(cycle, "mc13: the beat offered in cycle B+2 was not taken");
        drain(8);
        clear_old_tags();
      end

      test("mc14_ready_cleared_from_rst_n");
      for (int i = 0; i < 3; i++) begin
        drain(4);
        t = stimulus::cover_box(4 * i, 4 * i + 3, 0, 3, 'h200000, next_tag());
        // rst_n low in cycles A to A+2, the TRI0 offered from A+2 on
        drive_rst = 1'b0;
        wait_cycles(2);
        send(stimulus::first_beat(t));
        wait_cycles(1);
        drive_rst = 1'b1;
        wait_cycles(4);
        if (beat_at_release != reset_end + 2)
          bench_fail(cycle, "mc14: the TRI0 offered from inside the reset was not taken in cycle B+2");
        send(stimulus::second_beat(t));
        drain(8);
      end
    endtask

    // ==========================================================
    // Main sequence
    // ==========================================================

    task run();
      clear_tag_checks();
      clear_old_tags();

      // first reset, held from time zero
      repeat (6) @(tick);
      drive_rst = 1'b1;
      wait_cycles(4);

      case (test_name)
        "workload":   run_workload();
        "latency":    run_latency();
        "random":     run_random();
        "stalls":     run_stalls();
        "reset":      run_reset();
        "tile_state": run_tile_state();
        "forwarding": run_forwarding();
        "compare":    run_compare();
        "edges":      run_edges();
        "malformed":  run_malformed();
        "review":     run_review();
        default:      bench_fail(cycle, $sformatf("unknown test '%s'", test_name));
      endcase
      drain();
      end_run(1);
    endtask

  endclass

endpackage
