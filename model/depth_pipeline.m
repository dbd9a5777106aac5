-- ============================================================================
-- depth_pipeline.m
-- Depth read-modify-write pipeline, clear bits and block rejection
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  QUADS   : 2;
  ROWS    : 2;
  SAMPLES : 2;
  SHAPES  : 3;
  BUFFER  : 4;
  COUNT   : 7;

  -- Depth 1 is the farthest value, 2 stands for undefined macro data.
  FAR     : 1;
  UNDEF   : 2;

type
  quad_t   : 0..QUADS-1;
  row_t    : 0..ROWS-1;
  sample_t : 0..SAMPLES-1;
  depth_t  : 0..1;
  cell_t   : 0..2;
  count_t  : 0..COUNT;
  fill_t   : 0..BUFFER;

  word_t     : array [sample_t] of cell_t;
  coverage_t : array [row_t] of array [sample_t] of boolean;

  -- LESS writes depth 0 and may be rejected, GREATER writes depth 1 and
  -- raises stored depths.
  kind_t   : enum { QUAD, TILE };
  func_t   : enum { LESS, GREATER };

  entry_t : record
    valid       : boolean;
    kind        : kind_t;
    addr        : quad_t;
    coverage    : coverage_t;
    func        : func_t;
    clear_value : depth_t;
    tile        : boolean;
    read_ok     : array [row_t] of boolean;
    word        : array [row_t] of word_t;
    write       : array [row_t] of boolean;
    tag         : boolean;
  end;

  -- Scanner action: 0 idle, 1 a TILE, then a one-quad block of a LESS
  -- triangle by address and coverage shape, then a whole quad of a GREATER
  -- triangle by address.
  action_t : 0..1+QUADS*SHAPES+QUADS;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  d0          : entry_t;
  d1          : entry_t;
  w           : entry_t;
  h           : entry_t;

  macro       : array [quad_t] of array [row_t] of word_t;
  clear_bit   : array [quad_t] of array [row_t] of boolean;
  clear_depth : depth_t;
  epoch       : boolean;
  hiz_quad    : array [quad_t] of depth_t;
  hiz_block   : depth_t;
  raise_count : count_t;
  tile_count  : count_t;
  buffer_fill : fill_t;

  -- sequential reference, updated in issue order at D1 and at the scanner
  ref         : array [quad_t] of array [row_t] of array [sample_t] of depth_t;
  ref_scan    : array [quad_t] of array [row_t] of array [sample_t] of depth_t;
  scan_tile   : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_entry(var e : entry_t);
begin
  undefine e;
  e.valid := false;
end;

function row_covered(e : entry_t; r : row_t) : boolean;
begin
  return exists s : sample_t do e.coverage[r][s] end;
end;

function new_depth(f : func_t) : depth_t;
begin
  if f = LESS then return 0; else return 1; end;
end;

function passes(f : func_t; stored : depth_t) : boolean;
begin
  if f = LESS then return 0 < stored; else return 1 > stored; end;
end;

function in_flight(e : entry_t) : 0..1;
begin
  if e.valid then return 1; else return 0; end;
end;

-- D0 takes a quad or TILE only while the post-depth buffer has a free entry
-- for it and for every item already in D0, D1 and W.
function can_issue() : boolean;
begin
  return BUFFER - buffer_fill >= 1 + in_flight(d0) + in_flight(d1) + in_flight(w);
end;

-- Coverage shapes of one quad: sample 0 of row 0, sample 1 of row 0, the
-- whole quad, the whole of row 1.
procedure set_coverage(var c : coverage_t; shape : 0..3);
begin
  for r : row_t do for s : sample_t do c[r][s] := false; end; end;
  switch shape
    case 0: c[0][0] := true;
    case 1: c[0][1] := true;
    case 2: for r : row_t do for s : sample_t do c[r][s] := true; end; end;
    case 3: c[1][0] := true; c[1][1] := true;
  end;
end;

procedure reset_control();
begin
  clear_entry(d0);
  clear_entry(d1);
  clear_entry(w);
  clear_entry(h);
  for q : quad_t do
    for r : row_t do
      clear_bit[q][r] := true;
      for s : sample_t do ref[q][r][s] := FAR; ref_scan[q][r][s] := FAR; end;
    end;
    hiz_quad[q] := FAR;
  end;
  clear_depth := FAR;
  epoch := false;
  hiz_block := FAR;
  raise_count := 0;
  tile_count := 0;
  buffer_fill := 0;
  scan_tile := false;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure cycle(action : action_t; advance : boolean);
var
  next_d0     : entry_t;
  next_d1     : entry_t;
  next_w      : entry_t;
  next_h      : entry_t;
  next_macro  : array [quad_t] of array [row_t] of word_t;
  next_clear  : array [quad_t] of array [row_t] of boolean;
  next_hiz    : array [quad_t] of depth_t;
  next_block  : depth_t;
  source      : word_t;
  value       : depth_t;
  pass        : boolean;
  top         : depth_t;
  tile_in_d1  : boolean;
  tile_clear  : depth_t;
  raise_down  : count_t;
  raise_up    : count_t;
  tile_down   : count_t;
  tile_up     : count_t;
  scan        : entry_t;
  reject      : boolean;
  leaving     : 0..1;
  code        : 0..QUADS*SHAPES+QUADS-1;
begin
  next_macro := macro;
  next_clear := clear_bit;
  next_hiz := hiz_quad;
  next_block := hiz_block;
  raise_down := 0;
  raise_up := 0;
  tile_down := 0;
  tile_up := 0;
  tile_in_d1 := d1.valid & d1.kind = TILE;
  if tile_in_d1 then tile_clear := d1.clear_value; else tile_clear := clear_depth; end;

  -- D1: source select, compare, new word
  next_w := d1;
  if d1.valid & d1.kind = TILE then
    assert d1.tile != epoch "TILE reaches D1 out of order";
    for q : quad_t do for r : row_t do for s : sample_t do
      ref[q][r][s] := d1.clear_value;
    end; end; end;
  elsif d1.valid then
    assert d1.tile = epoch "quad reaches D1 in the wrong tile";
    next_w.tag := epoch;
    for r : row_t do
      next_w.write[r] := false;
      undefine next_w.word[r];
      if row_covered(d1, r) then
        if w.valid & w.kind = QUAD & w.addr = d1.addr & w.write[r] & w.tag = epoch then
          source := w.word[r];
        elsif h.valid & h.kind = QUAD & h.addr = d1.addr & h.write[r] & h.tag = epoch then
          source := h.word[r];
        elsif clear_bit[d1.addr][r] then
          for s : sample_t do source[s] := clear_depth; end;
        elsif d1.read_ok[r] then
          source := macro[d1.addr][r];
        else
          for s : sample_t do source[s] := UNDEF; end;
        end;

        for s : sample_t do
          assert source[s] = ref[d1.addr][r][s] "D1 compares against a wrong stored depth";
          value := source[s];
          pass := d1.coverage[r][s] & passes(d1.func, value);
          if pass then
            next_w.word[r][s] := new_depth(d1.func);
            ref[d1.addr][r][s] := new_depth(d1.func);
            next_w.write[r] := true;
          else
            next_w.word[r][s] := value;
          end;
        end;
      end;
    end;
  end;
  undefine next_w.read_ok;

  -- W: macro write, clear bits
  if w.valid & w.kind = QUAD & w.tag = epoch then
    for r : row_t do
      if w.write[r] then
        next_macro[w.addr][r] := w.word[r];
        next_clear[w.addr][r] := false;
      end;
    end;
  end;

  -- Stale words under set clear bits are made undefined, so that any use of
  -- them fails the check at D1.
  if tile_in_d1 then
    for q : quad_t do for r : row_t do
      next_clear[q][r] := true;
      for s : sample_t do next_macro[q][r][s] := UNDEF; end;
    end; end;
  end;

  -- H: farthest-depth update from the word that left W
  next_h := w;
  if h.valid & h.kind = TILE then
    for q : quad_t do next_hiz[q] := h.clear_value; end;
    next_block := h.clear_value;
    tile_down := 1;
  elsif h.valid then
    if h.func = GREATER then raise_down := 1; end;
    if h.tag = epoch then
      top := 0;
      for r : row_t do
        if row_covered(h, r) then
          for s : sample_t do
            if h.word[r][s] = 1 then top := 1; end;
          end;
        elsif hiz_quad[h.addr] = 1 then
          top := 1;
        end;
      end;
      next_hiz[h.addr] := top;
      next_block := 0;
      for q : quad_t do
        if next_hiz[q] = 1 then next_block := 1; end;
      end;
    end;
  end;

  -- D0: read enables at the macros, same-edge collision
  next_d1 := d0;
  if d0.valid & d0.kind = QUAD then
    for r : row_t do
      next_d1.read_ok[r] := row_covered(d0, r) & !clear_bit[d0.addr][r];
      if w.valid & w.kind = QUAD & w.tag = epoch & w.addr = d0.addr & w.write[r] then
        next_d1.read_ok[r] := false;
      end;
    end;
  end;

  -- post-depth buffer and merge window
  leaving := in_flight(w);
  if advance then
    if buffer_fill > 0 then
      buffer_fill := buffer_fill - 1 + leaving;
    end;
  else
    assert buffer_fill + leaving <= BUFFER "post-depth buffer overflows";
    buffer_fill := buffer_fill + leaving;
  end;

  -- scanner: row test against the registers at the start of the cycle
  clear_entry(scan);
  if action = 1 then
    scan.valid := true;
    scan.kind := TILE;
    scan.clear_value := FAR;
    scan_tile := !scan_tile;
    scan.tile := scan_tile;
    tile_up := 1;
    for q : quad_t do for r : row_t do for s : sample_t do
      ref_scan[q][r][s] := scan.clear_value;
    end; end; end;
  elsif action >= 2 then
    code := action - 2;
    scan.valid := true;
    scan.kind := QUAD;
    scan.addr := code % QUADS;
    if code < QUADS*SHAPES then
      scan.func := LESS;
      set_coverage(scan.coverage, code / QUADS);
    else
      scan.func := GREATER;
      set_coverage(scan.coverage, 2);
    end;
    scan.tile := scan_tile;

    reject := scan.func = LESS & raise_count = 0 & tile_count = 0 & 0 >= hiz_block;
    if reject then
      for r : row_t do for s : sample_t do
        assert !(scan.coverage[r][s] & passes(LESS, ref_scan[scan.addr][r][s]))
          "a rejected block holds a passing sample";
      end; end;
      clear_entry(scan);
    else
      if scan.func = GREATER then raise_up := 1; end;
      for r : row_t do for s : sample_t do
        if scan.coverage[r][s] & passes(scan.func, ref_scan[scan.addr][r][s]) then
          ref_scan[scan.addr][r][s] := new_depth(scan.func);
        end;
      end; end;
    end;
  end;

  -- issue to D0
  next_d0 := scan;

  assert raise_count + raise_up >= raise_down "raise counter underflows";
  assert tile_count + tile_up >= tile_down "TILE counter underflows";
  raise_count := raise_count + raise_up - raise_down;
  tile_count := tile_count + tile_up - tile_down;

  d0 := next_d0;
  d1 := next_d1;
  w := next_w;
  h := next_h;
  macro := next_macro;
  clear_bit := next_clear;
  hiz_quad := next_hiz;
  hiz_block := next_block;
  if tile_in_d1 then
    clear_depth := tile_clear;
    epoch := !epoch;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state and rules
-- ----------------------------------------------------------------------------

startstate "reset"
  for q : quad_t do for r : row_t do for s : sample_t do
    macro[q][r][s] := UNDEF;
  end; end; end;
  reset_control();
end;

-- A window that advances with nothing to move is pruned.
ruleset action : action_t; advance : boolean do
  rule "cycle"
    (action = 0 | can_issue())
    & (!advance | buffer_fill > 0 | w.valid)
  ==>
    cycle(action, advance);
  end;
end;

rule "reset"
  true
==>
  for q : quad_t do for r : row_t do for s : sample_t do
    macro[q][r][s] := UNDEF;
  end; end; end;
  reset_control();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Issue can always resume once the items ahead have left.
invariant "issue can always resume"
  can_issue()
  | d0.valid | d1.valid | w.valid | buffer_fill > 0;
