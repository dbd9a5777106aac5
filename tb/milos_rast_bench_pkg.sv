// ============================================================
// milos_rast_bench_pkg.sv   stimulus helpers and east-port checker
// ============================================================

package milos_rast_bench_pkg;

  import milos_rast_model_pkg::*;

  // ==========================================================
  // Failure reporting
  // ==========================================================

  int bench_errors = 0;
  int bench_error_limit = 12;

  function automatic void bench_fail(int cycle, string text);
    bench_errors++;
    if (bench_errors <= bench_error_limit)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  // ==========================================================
  // Probes for checkers bound into the design
  // ==========================================================

  // The number of the cycle in progress, as the environment counts it, and
  // the isolated latency triangle in flight (-1 when none). The bench itself
  // reads neither; tb/milos_rast_credit_checker.sv, which is compiled only
  // outside the sign-off's file list, does.
  int    bench_cycle = -1;
  int    latency_probe_triangle = -1;
  string latency_probe_label = "";

  // ==========================================================
  // Pseudo-random numbers
  // ==========================================================

  // Own xorshift generator, so that a seed gives the same stimulus
  // whatever the simulator does to $urandom.
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = (seed + 1) * 64'h9E3779B97F4A7C15;
      if (state == 0)
        state = 64'h2545F4914F6CDD1D;
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    // inclusive range
    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [191:0] bits192();
      return {next(), next(), next()};
    endfunction
  endclass

  // ==========================================================
  // Geometry
  // ==========================================================

  localparam int SAMPLE_X_OFFSET [4] = '{3, 7, 1, 5};
  localparam int SAMPLE_Y_OFFSET [4] = '{1, 3, 5, 7};

  typedef struct {
    longint a;
    longint b;
    longint c;
  } edge_t;

  // Every call of a model function goes through this class. Class methods are
  // compiled once, where package functions would be expanded at every call.
  class stimulus;

    static function logic [191:0] first_beat(triangle_t t);
      return tri0_beat(t);
    endfunction

    static function logic [191:0] second_beat(triangle_t t);
      return tri1_beat(t);
    endfunction

    static function logic [191:0] tile(int clear_depth, int number);
      return tile_beat(clear_depth, number);
    endfunction

    static function logic [191:0] state(int compare, bit write_enable, bit merge_enable);
      return state_beat(compare, write_enable, merge_enable);
    endfunction

    static function int quads(triangle_t t);
      return covered_quad_count(t);
    endfunction

    static function bit covered(triangle_t t, int px, int py, int sample);
      return sample_covered(t, px, py, sample);
    endfunction

    static function int depth(triangle_t t, int px, int py, int sample);
      return sample_depth(t, px, py, sample);
    endfunction

    // positions in 1/256 pixel
    static function longint sample_x(int px, int sample);
      return longint'(32 * (8 * px + SAMPLE_X_OFFSET[sample]));
    endfunction

    static function longint sample_y(int py, int sample);
      return longint'(32 * (8 * py + SAMPLE_Y_OFFSET[sample]));
    endfunction

    // edge through two points in 1/256 pixel, inside on the left
    static function edge_t edge_through(longint x0, longint y0, longint x1, longint y1);
      edge_t e;
      e.a = y0 - y1;
      e.b = x1 - x0;
      e.c = -(e.a * x0 + e.b * y0);
      return e;
    endfunction

    static function edge_t edge_flip(edge_t e);
      edge_t f;
      f.a = -e.a;
      f.b = -e.b;
      f.c = -e.c;
      return f;
    endfunction

    static function triangle_t from_edges(edge_t e0, edge_t e1, edge_t e2,
                                          int x_min, int x_max, int y_min, int y_max, int tag);
      triangle_t t;
      t.a[0] = e0.a;  t.b[0] = e0.b;  t.c[0] = e0.c;
      t.a[1] = e1.a;  t.b[1] = e1.b;  t.c[1] = e1.c;
      t.a[2] = e2.a;  t.b[2] = e2.b;  t.c[2] = e2.c;
      t.x_min = x_min;
      t.x_max = x_max;
      t.y_min = y_min;
      t.y_max = y_max;
      t.tag   = tag;
      t.z0    = 0;
      t.dzdx  = 0;
      t.dzdy  = 0;
      return t;
    endfunction

    static function triangle_t vertices(int x0, int y0, int x1, int y1, int x2, int y2,
                                        longint z0, longint z1, longint z2, int tag);
      int     vx [3];
      int     vy [3];
      longint vz [3];
      vx = '{x0, x1, x2};
      vy = '{y0, y1, y2};
      vz = '{z0, z1, z2};
      return triangle_from_vertices(vx, vy, vz, tag);
    endfunction

    static function triangle_t with_box(triangle_t t, int x_min, int x_max, int y_min, int y_max);
      t.x_min = x_min;
      t.x_max = x_max;
      t.y_min = y_min;
      t.y_max = y_max;
      return t;
    endfunction

    // constant depth, exact at every sample
    static function triangle_t with_flat_depth(triangle_t t, int depth);
      t.z0   = longint'(depth) <<< 8;
      t.dzdx = 0;
      t.dzdy = 0;
      return t;
    endfunction

    static function triangle_t with_plane(triangle_t t, longint z0, longint dzdx, longint dzdy);
      t.z0   = z0;
      t.dzdx = dzdx;
      t.dzdy = dzdy;
      return t;
    endfunction

    // plane through a depth at a pixel position, gradients with 8 fraction bits
    static function triangle_t with_plane_at(triangle_t t, int x, int y, int depth,
                                             longint gradient_x, longint gradient_y);
      t.z0   = (longint'(depth) <<< 8) - gradient_x * x - gradient_y * y;
      t.dzdx = gradient_x;
      t.dzdy = gradient_y;
      return t;
    endfunction

    // Half plane inside a box: the exact edge through two points and two
    // far edges that keep the whole tile inside.
    static function triangle_t half_plane(longint x0, longint y0, longint x1, longint y1,
                                          int x_min, int x_max, int y_min, int y_max,
                                          int depth, int tag);
      longint reach;
      longint dx, dy, length, mx, my, ax, ay, bx, by, fx, fy;
      reach  = 600 * 256;
      dx     = x1 - x0;
      dy     = y1 - y0;
      length = (dx < 0 ? -dx : dx) + (dy < 0 ? -dy : dy);
      mx     = (x0 + x1) / 2;
      my     = (y0 + y1) / 2;
      ax     = mx - dx * reach / length;
      ay     = my - dy * reach / length;
      bx     = mx + dx * reach / length;
      by     = my + dy * reach / length;
      fx     = mx - dy * reach / length;
      fy     = my + dx * reach / length;
      return with_flat_depth(from_edges(edge_through(x0, y0, x1, y1), edge_through(bx, by, fx, fy),
                                        edge_through(fx, fy, ax, ay), x_min, x_max, y_min, y_max, tag),
                             depth);
    endfunction

    // every sample of the box inside
    static function triangle_t cover_box(int x_min, int x_max, int y_min, int y_max, int depth, int tag);
      triangle_t t;
      t = vertices(-64 * 256, -64 * 256, 200 * 256, -64 * 256, -64 * 256, 200 * 256, 0, 0, 0, tag);
      return with_flat_depth(with_box(t, x_min, x_max, y_min, y_max), depth);
    endfunction

    // random triangle covering a number of quads in a range
    static function triangle_t random_triangle(bench_random r, int min_quads, int max_quads,
                                               int depth_low, int depth_high, int tag);
      triangle_t t;
      int        spread, cx, cy, count;
      int        vx [3];
      int        vy [3];
      longint    vz [3];
      spread = max_quads <= 2 ? 2 : max_quads <= 8 ? 5 : max_quads <= 24 ? 9 : 16;
      for (int attempt = 0; attempt < 2000; attempt++) begin
        cx = r.range(-2 * 256, 18 * 256);
        cy = r.range(-2 * 256, 18 * 256);
        for (int i = 0; i < 3; i++) begin
          vx[i] = cx + r.range(-spread * 256, spread * 256);
          vy[i] = cy + r.range(-spread * 256, spread * 256);
          vz[i] = longint'(r.range(depth_low, depth_high)) <<< 8;
        end
        t     = triangle_from_vertices(vx, vy, vz, tag);
        count = covered_quad_count(t);
        if (count >= min_quads && count <= max_quads)
          return t;
      end
      bench_fail(-1, $sformatf("no triangle of %0d to %0d quads found", min_quads, max_quads));
      return t;
    endfunction

    // Long thin triangle from an apex to a base at most one pixel wide, in
    // any direction. The base's half-width vector is perpendicular to the
    // axis and scaled by its larger component, so the base stays below
    // 2 * 90 * sqrt(2) = 255 units of 1/256 px.
    static function triangle_t random_sliver(bench_random r, int min_quads, int max_quads, int tag);
      triangle_t t;
      int        vx [3];
      int        vy [3];
      longint    vz [3];
      int        axis_x, axis_y, half, reach, side_x, side_y;
      for (int attempt = 0; attempt < 4000; attempt++) begin
        vx[0]  = r.range(-4 * 256, 20 * 256);
        vy[0]  = r.range(-4 * 256, 20 * 256);
        axis_x = r.range(-28 * 256, 28 * 256);
        axis_y = r.range(-28 * 256, 28 * 256);
        reach  = axis_x < 0 ? -axis_x : axis_x;
        if ((axis_y < 0 ? -axis_y : axis_y) > reach)
          reach = axis_y < 0 ? -axis_y : axis_y;
        if (reach < 6 * 256)
          continue;
        half   = r.range(1, 90);
        side_x = int'(-longint'(axis_y) * half / reach);
        side_y = int'(longint'(axis_x) * half / reach);
        vx[1]  = vx[0] + axis_x + side_x;
        vy[1]  = vy[0] + axis_y + side_y;
        vx[2]  = vx[0] + axis_x - side_x;
        vy[2]  = vy[0] + axis_y - side_y;
        for (int i = 0; i < 3; i++)
          vz[i] = 0;
        t = triangle_from_vertices(vx, vy, vz, tag);
        if (covered_quad_count(t) >= min_quads && covered_quad_count(t) <= max_quads)
          return t;
      end
      bench_fail(-1, $sformatf("no sliver of %0d to %0d quads found", min_quads, max_quads));
      return t;
    endfunction

    // edge 0 replaced, for edges placed to the exact unit
    static function triangle_t with_edge(triangle_t t, edge_t e);
      t.a[0] = e.a;
      t.b[0] = e.b;
      t.c[0] = e.c;
      return t;
    endfunction

    // Vertices far outside the tile, so that the edge coefficients and
    // values use their high bits.
    static function triangle_t large_triangle(bench_random r, int depth_low, int depth_high, int tag);
      triangle_t t;
      int        vx [3];
      int        vy [3];
      longint    vz [3];
      for (int attempt = 0; attempt < 4000; attempt++) begin
        for (int i = 0; i < 3; i++) begin
          vx[i] = r.range(-262144, 262143);
          vy[i] = r.range(-262144, 262143);
          vz[i] = longint'(r.range(depth_low, depth_high)) <<< 8;
        end
        // a long needle through the tile now and then
        if (attempt % 2 == 1) begin
          vx[2] = r.range(-4 * 256, 20 * 256);
          vy[2] = r.range(-4 * 256, 20 * 256);
        end
        t = triangle_from_vertices(vx, vy, vz, tag);
        if (covered_quad_count(t) > 0)
          return t;
      end
      bench_fail(-1, "no large triangle over the tile found");
      return t;
    endfunction
  endclass

  // ==========================================================
  // Words
  // ==========================================================

  function automatic int word_quad(logic [63:0] word);
    return 8 * int'(word[5:3]) + int'(word[2:0]);
  endfunction

  function automatic string word_text(logic [63:0] word);
    if (word[63])
      return $sformatf("marker tile %0d%s (0x%016h)", word[15:0], word[62] ? ", empty" : "", word);
    return $sformatf("quad (%0d,%0d) coverage %04h tags %02h %02h %02h %02h (0x%016h)",
                     word[2:0], word[5:3], word[21:6],
                     word[29:22], word[37:30], word[45:38], word[53:46], word);
  endfunction

  function automatic int pixel_mask(logic [63:0] word);
    int mask;
    mask = 0;
    for (int p = 0; p < 4; p++)
      if (word[6 + 4*p +: 4] != 0)
        mask |= 1 << p;
    return mask;
  endfunction

  // ==========================================================
  // East-port checker
  // ==========================================================

  typedef struct {
    logic [63:0] word;
    bit          marker;
    int          quad;
    int          mask;
    bit          merge;
    int          tile;
    int          consumed_by;
    int          output_index;
    int          triangle;
  } record_t;

  typedef struct {
    int          cycle;
    int          offer;
    int          head;
    bit          marker;
    int          ready_low;
    logic [63:0] word;
  } output_t;

  class east_checker;
    rast_model model;

    record_t   records [$];
    output_t   outputs [$];
    int        pixel_queue [256][$];
    int        fragments_taken;
    int        next_word;
    int        markers;
    int        merged_words;
    bit        verbose;

    // latency bookkeeping
    int        tri1_cycle [int];
    int        first_offer [int];

    // quad_ready history
    int        last_ready_low;

    function new(rast_model model);
      this.model = model;
      verbose    = $test$plusargs("verbose");
      reset();
    endfunction

    function void reset();
      records.delete();
      outputs.delete();
      for (int i = 0; i < 256; i++)
        pixel_queue[i].delete();
      fragments_taken = 0;
      next_word       = 0;
      merged_words    = 0;
      markers         = 0;
      tri1_cycle.delete();
      first_offer.delete();
      last_ready_low  = -1000000;
    endfunction

    function void note_ready(int cycle, bit ready);
      if (!ready)
        last_ready_low = cycle;
    endfunction

    function void note_triangle(int index, int cycle);
      tri1_cycle[index] = cycle;
    endfunction

    function int pending_words();
      sync();
      return records.size() - next_word;
    endfunction

    // take new words and fragments from the model
    function void sync();
      record_t r;
      fragment_t f;
      while (records.size() < model.words.size()) begin
        r.word         = model.words[records.size()];
        r.marker       = r.word[63];
        r.quad         = r.marker ? -1 : word_quad(r.word);
        r.mask         = r.marker ? 0 : pixel_mask(r.word);
        r.merge        = 0;
        r.tile         = markers;
        r.consumed_by  = -1;
        r.output_index = -1;
        r.triangle     = -1;
        if (r.marker)
          markers++;
        records.push_back(r);
      end
      while (fragments_taken < model.fragments.size()) begin
        f = model.fragments[fragments_taken];
        fragments_taken++;
        if (f.word_index >= records.size() || records[f.word_index].marker ||
            records[f.word_index].quad != f.quad ||
            records[f.word_index].word[6 + 4*f.pixel +: 4] != f.coverage) begin
          bench_fail(-1, $sformatf("model fragment %0d disagrees with its word %0d",
                                   fragments_taken - 1, f.word_index));
          continue;
        end
        records[f.word_index].merge    = f.merge_enable;
        records[f.word_index].triangle = f.triangle_index;
        pixel_queue[4*f.quad + f.pixel].push_back(f.word_index);
      end
    endfunction

    function string record_text(int index);
      return $sformatf("model word %0d, %s%s", index, word_text(records[index].word),
                       records[index].marker ? "" :
                       $sformatf(", triangle %0d, merge %0d", records[index].triangle, records[index].merge));
    endfunction

    // one transfer at the east port
    function void observe(logic [63:0] word, int cycle, int offer);
      output_t o;
      int      quad;
      int      constituent [4];
      int      count;
      int      front;
      int      head;
      bit      bad;
      int      nibble;
      int      tag;

      sync();
      o.cycle     = cycle;
      o.offer     = offer;
      o.word      = word;
      o.marker    = word[63];
      o.ready_low = last_ready_low;
      o.head      = -1;

      if (next_word >= records.size()) begin
        bench_fail(cycle, $sformatf("east word not expected: %s", word_text(word)));
        return;
      end

      // tile marker
      if (word[63]) begin
        if (!records[next_word].marker || records[next_word].word != word) begin
          bench_fail(cycle, $sformatf("east word %s, expected %s", word_text(word), record_text(next_word)));
          return;
        end
        o.head = next_word;
        records[next_word].consumed_by  = next_word;
        records[next_word].output_index = outputs.size();
        outputs.push_back(o);
        advance();
        return;
      end

      // reserved bits
      if (word[62:54] != 0) begin
        bench_fail(cycle, $sformatf("quad word with reserved bits set: %s", word_text(word)));
        return;
      end

      // each pixel from the oldest fragment still due at that pixel
      quad  = word_quad(word);
      count = 0;
      bad   = 0;
      for (int p = 0; p < 4; p++) begin
        nibble = int'(word[6 + 4*p +: 4]);
        tag    = int'(word[22 + 8*p +: 8]);
        if (nibble == 0) begin
          if (tag != 0) begin
            bench_fail(cycle, $sformatf("pixel %0d without coverage has tag %0d: %s", p, tag, word_text(word)));
            bad = 1;
          end
          continue;
        end
        if (pixel_queue[4*quad + p].size() == 0) begin
          bench_fail(cycle, $sformatf("pixel %0d has no fragment due: %s (next expected %s)",
                                      p, word_text(word), record_text(next_word)));
          bad = 1;
          continue;
        end
        front = pixel_queue[4*quad + p][0];
        if (int'(records[front].word[6 + 4*p +: 4]) != nibble ||
            int'(records[front].word[22 + 8*p +: 8]) != tag) begin
          bench_fail(cycle, $sformatf("pixel %0d of %s differs from the fragment due, %s",
                                      p, word_text(word), record_text(front)));
          bad = 1;
          continue;
        end
        begin
          bit known;
          known = 0;
          for (int i = 0; i < count; i++)
            if (constituent[i] == front)
              known = 1;
          if (!known) begin
            constituent[count] = front;
            count++;
          end
        end
      end
      if (bad)
        return;
      if (count == 0) begin
        bench_fail(cycle, $sformatf("quad word without coverage: %s", word_text(word)));
        return;
      end

      // the oldest constituent leads, and no word is left behind
      head = constituent[0];
      for (int i = 1; i < count; i++)
        if (constituent[i] < head)
          head = constituent[i];
      if (head != next_word) begin
        bench_fail(cycle, $sformatf("east word %s out of order, expected first %s",
                                    word_text(word), record_text(next_word)));
        return;
      end

      // every constituent whole, in the same tile, with merging on
      for (int i = 0; i < count; i++) begin
        int w;
        w = constituent[i];
        if ((records[w].mask & ~pixel_mask(word)) != 0) begin
          bench_fail(cycle, $sformatf("%s split: only part of it in %s", record_text(w), word_text(word)));
          bad = 1;
        end
        for (int p = 0; p < 4; p++)
          if ((records[w].mask >> p) & 1)
            if (pixel_queue[4*quad + p].size() == 0 || pixel_queue[4*quad + p][0] != w) begin
              bench_fail(cycle, $sformatf("pixel %0d of %s missing from %s", p, record_text(w), word_text(word)));
              bad = 1;
            end
        if (records[w].tile != records[head].tile) begin
          bench_fail(cycle, $sformatf("%s merged across a tile marker into %s", record_text(w), word_text(word)));
          bad = 1;
        end
        if (w != head && (!records[w].merge || !records[head].merge)) begin
          bench_fail(cycle, $sformatf("%s merged into %s with merging disabled", record_text(w), record_text(head)));
          bad = 1;
        end
      end
      if (bad)
        return;

      // with merging off, the word itself
      if (count == 1 && word != records[head].word) begin
        bench_fail(cycle, $sformatf("east word %s, expected %s", word_text(word), record_text(head)));
        return;
      end

      // consume
      if (count > 1)
        merged_words++;
      o.head = head;
      records[head].output_index = outputs.size();
      for (int i = 0; i < count; i++) begin
        records[constituent[i]].consumed_by = head;
        for (int p = 0; p < 4; p++)
          if ((records[constituent[i]].mask >> p) & 1)
            void'(pixel_queue[4*quad + p].pop_front());
        if (records[constituent[i]].triangle >= 0 && !first_offer.exists(records[constituent[i]].triangle))
          first_offer[records[constituent[i]].triangle] = offer;
      end
      outputs.push_back(o);
      advance();
      if (verbose) begin
        string text;
        text = "";
        for (int i = 0; i < count; i++)
          text = {text, $sformatf(" %0d", constituent[i])};
        $display("east cycle %0d: %s, model words%s", cycle, word_text(word), text);
      end
    endfunction

    function void advance();
      while (next_word < records.size() && records[next_word].consumed_by >= 0)
        next_word++;
    endfunction

    // ----------------------------------------------------------
    // Merge rules over the whole segment
    // ----------------------------------------------------------

    // Slot of head g could take word j when j leaves the depth test.
    function bit eligible(int g, int j);
      if (records[g].marker || records[j].marker)
        return 0;
      if (records[g].quad != records[j].quad)
        return 0;
      if (!records[g].merge || !records[j].merge)
        return 0;
      if (records[g].tile != records[j].tile)
        return 0;
      for (int x = g; x < j; x++) begin
        if (records[x].marker)
          return 0;
        if (records[x].quad != records[j].quad)
          continue;
        // x sits in g's slot or in a younger one
        if ((records[x].consumed_by < 0 || records[x].consumed_by >= g) &&
            (records[x].mask & records[j].mask) != 0)
          return 0;
      end
      return 1;
    endfunction

    // The window advanced in every cycle from first to the output of last.
    function bit steady(int first_cycle, int last_output);
      return outputs[last_output].ready_low < first_cycle;
    endfunction

    function void check_merges();
      int oj, og, h, y, upper, lower, next_head, previous_head;

      for (oj = 0; oj < outputs.size(); oj++) begin
        if (outputs[oj].marker || outputs[oj].head < 0)
          continue;

        // a head that entered slot 0 while an older slot could take it
        for (og = oj - 1; og >= 0 && outputs[og].cycle >= outputs[oj].cycle - 4; og--) begin
          if (outputs[og].head < 0 || outputs[og].marker)
            continue;
          if (!steady(outputs[og].cycle - 24, oj))
            continue;
          if (eligible(outputs[og].head, outputs[oj].head))
            bench_fail(outputs[oj].cycle,
                       $sformatf("missed merge: %s left %0d cycles after %s and could merge into it",
                                 record_text(outputs[oj].head), outputs[oj].cycle - outputs[og].cycle,
                                 record_text(outputs[og].head)));
        end
      end

      // merged words: slot still in the window, and no older slot able to take them
      for (int x = 0; x < records.size(); x++) begin
        h = records[x].consumed_by;
        if (h < 0 || h == x || records[h].output_index < 0)
          continue;
        next_head = -1;
        for (y = x + 1; y < records.size(); y++)
          if (records[y].consumed_by == y && records[y].output_index >= 0) begin
            next_head = y;
            break;
          end
        previous_head = h;
        for (y = x - 1; y > h; y--)
          if (records[y].consumed_by == y) begin
            previous_head = y;
            break;
          end
        upper = outputs[records[h].output_index].cycle + 4;
        if (next_head >= 0 && outputs[records[next_head].output_index].cycle - (next_head - x) < upper)
          upper = outputs[records[next_head].output_index].cycle - (next_head - x);
        lower = outputs[records[previous_head].output_index].cycle + (x - previous_head);
        if (next_head < 0 || !steady(outputs[records[h].output_index].cycle - 24, records[next_head].output_index))
          continue;
        if (lower > outputs[records[h].output_index].cycle + 4)
          bench_fail(outputs[records[h].output_index].cycle,
                     $sformatf("%s merged into %s after that slot had left the window",
                               record_text(x), record_text(h)));
        for (og = records[h].output_index - 1; og >= 0 && upper - outputs[og].cycle <= 4; og--) begin
          if (outputs[og].head < 0 || outputs[og].marker)
            continue;
          if (!steady(outputs[og].cycle - 24, records[next_head].output_index))
            continue;
          if (eligible(outputs[og].head, x))
            bench_fail(outputs[records[h].output_index].cycle,
                       $sformatf("%s merged into %s, but the older %s could take it",
                                 record_text(x), record_text(h), record_text(outputs[og].head)));
        end
      end
    endfunction

    // Issue distances of consecutive sent quads at one address. With the
    // window advancing every cycle, output cycles differ by the issue distance.
    function void count_distances(ref int histogram [5]);
      int last_cycle [64];
      int last_tile [64];
      int quad, distance;
      for (int q = 0; q < 64; q++)
        last_tile[q] = -1;
      for (int o = 0; o < outputs.size(); o++) begin
        if (outputs[o].marker || outputs[o].head < 0)
          continue;
        quad = records[outputs[o].head].quad;
        if (last_tile[quad] == records[outputs[o].head].tile && steady(last_cycle[quad] - 24, o)) begin
          distance = outputs[o].cycle - last_cycle[quad];
          if (distance >= 1 && distance <= 4)
            histogram[distance]++;
        end
        last_cycle[quad] = outputs[o].cycle;
        last_tile[quad]  = records[outputs[o].head].tile;
      end
    endfunction

    // end of a segment, at reset or at the end of the run
    function void finish(int cycle, bit drained);
      sync();
      if (drained && next_word < records.size())
        bench_fail(cycle, $sformatf("%0d model words never seen at the east port, first %s",
                                    records.size() - next_word, record_text(next_word)));
      check_merges();
    endfunction
  endclass


  // ==========================================================
  // Empty-tile flag by rule
  // ==========================================================

  typedef struct {
    int          cycle;
    logic [63:0] word;
  } marker_t;

  // Bit 62 of a tile marker is judged from the east port alone: it must be
  // set exactly when no quad word was transferred since the previous marker
  // or since the reset. The environment resets the rule at cycle A, which is
  // equivalent to B+2 because no transfer may occur from A+1 to B+1.
  class empty_flag_rule;
    bit        quad_sent;
    int        empty_markers;
    int        full_markers;
    marker_t   markers [$];

    function new();
      empty_markers = 0;
      full_markers  = 0;
      reset();
    endfunction

    function void reset();
      quad_sent = 0;
    endfunction

    function void observe(logic [63:0] word, int cycle);
      marker_t m;
      if (!word[63]) begin
        if (word[62:54] != 0)
          bench_fail(cycle, $sformatf("quad word with bits 62:54 set: %s", word_text(word)));
        quad_sent = 1;
        return;
      end
      if (word[61:16] != 0)
        bench_fail(cycle, $sformatf("tile marker with bits 61:16 set: %s", word_text(word)));
      if (word[62] == quad_sent)
        bench_fail(cycle, $sformatf("tile marker %s: empty flag %0d, but %s since the last marker or reset",
                                    word_text(word), word[62], quad_sent ? "a quad word was sent" : "no quad word was sent"));
      if (word[62])
        empty_markers++;
      else
        full_markers++;
      m.cycle = cycle;
      m.word  = word;
      markers.push_back(m);
      quad_sent = 0;
    endfunction

    // newest marker of a tile number at or after a cycle, -1 when none
    function int find(int number, int since);
      for (int i = markers.size() - 1; i >= 0 && markers[i].cycle >= since; i--)
        if (int'(markers[i].word[15:0]) == (number & 'hFFFF))
          return i;
      return -1;
    endfunction
  endclass

endpackage
