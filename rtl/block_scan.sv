// ============================================================
// block_scan.sv   block row walker with edge and depth reject
// ============================================================

module block_scan #(
    parameter int COVERAGE_WIDTH = 4
) (
    input  logic               clk,
    input  logic               reset_q,
    input  logic               scan_en,

    // setup writes and first row
    input  logic               setup_write,
    input  logic               setup_ctx,
    input  logic [1:0]         setup_row,

    // context registers
    input  logic               ctx_tile          [0:1],
    input  logic [3:0]         ctx_x_min         [0:1],
    input  logic [3:0]         ctx_x_max         [0:1],
    input  logic [3:0]         ctx_y_min         [0:1],
    input  logic [3:0]         ctx_y_max         [0:1],
    input  logic [2:0]         ctx_compare       [0:1],
    input  logic               ctx_raising       [0:1],
    input  logic signed [40:0] ctx_edge_origin   [0:1][0:2],
    input  logic signed [20:0] ctx_edge_a        [0:1][0:2],
    input  logic signed [22:0] ctx_edge_a3       [0:1][0:2],
    input  logic signed [20:0] ctx_edge_b        [0:1][0:2],
    input  logic signed [26:0] ctx_edge_corner   [0:1][0:2],
    input  logic signed [43:0] ctx_depth_reject  [0:1],
    input  logic signed [43:0] ctx_depth_origin  [0:1],
    input  logic signed [32:0] ctx_dzdx          [0:1],
    input  logic signed [32:0] ctx_dzdy          [0:1],
    input  logic signed [34:0] ctx_dzdx3         [0:1],

    // farthest depths and counters
    input  logic [23:0]        block_far_depth   [0:15],
    input  logic               reject_allow,
    output logic [4:0]         scan_raise_add,
    output logic               scan_tile_issue,

    // room in the quad queue for one more block, and for two
    input  logic               scan_allow,
    input  logic               scan_allow_pair,

    // blocks or TILE taken into CV1 at the end of this cycle
    output logic               scan_take,
    output logic               scan_take_pair,

    // TILE contexts are free once their token is out
    output logic [1:0]         scan_release_mask,

    // issued item, input of CV1
    output logic               scan_valid_q,
    output logic               scan_block_q,
    output logic               scan_tile_q,
    output logic               scan_release_q,
    output logic               scan_ctx_q,
    output logic [1:0]         scan_bx_q,
    output logic [1:0]         scan_by_q,
    output logic               scan_half_q,
    output logic               scan_raising_q,
    output logic signed [32:0] scan_edge_q       [0:2],
    output logic signed [43:0] scan_depth_q,

    // east neighbour issued with the block in the same cycle
    output logic               scan_pair_q,
    output logic signed [43:0] scan_depth_pair_q,

    // halves issued east of the item's half, up to two
    output logic [1:0]         scan_east_halves_q,

    // edge terms of the item's triangle, so that CV1 needs no context select
    output logic signed [20:0] scan_edge_a_q     [0:2],
    output logic signed [22:0] scan_edge_a3_q    [0:2],
    output logic signed [20:0] scan_edge_b_q     [0:2],
    output logic signed [22:0] scan_edge_b3_q    [0:2],
    output logic signed [24:0] scan_row_offset_q [0:2][0:3]
);

    localparam logic [2:0] COMPARE_NEVER  = 3'd0;
    localparam logic [2:0] COMPARE_LESS   = 3'd1;
    localparam logic [2:0] COMPARE_EQUAL  = 3'd2;
    localparam logic [2:0] COMPARE_LEQUAL = 3'd3;
    localparam logic [23:0] DEPTH_MAX     = 24'hFFFFFF;

    // sample offsets in eighths of a pixel
    localparam int SAMPLE_X [0:3] = '{3, 7, 1, 5};
    localparam int SAMPLE_Y [0:3] = '{1, 3, 5, 7};

    // ============================================================
    // Scanner state
    // ============================================================

    logic               loaded_q;
    logic               current_q;
    logic [1:0]         pending_q;
    logic [1:0]         row_q;
    logic               first_q;
    logic               fresh_q;
    logic [3:0]         issued_q;
    logic signed [40:0] edge_row_q [0:2];
    logic signed [43:0] depth_row_q;
    logic signed [43:0] origin_row_q;

    // ============================================================
    // Current context
    // ============================================================

    logic               is_tile;
    logic               is_triangle;
    logic [3:0]         x_min;
    logic [3:0]         x_max;
    logic [3:0]         y_min;
    logic [3:0]         y_max;
    logic [2:0]         compare;
    logic               raising;
    logic signed [20:0] edge_a  [0:2];
    logic signed [22:0] edge_a3 [0:2];
    logic signed [20:0] edge_b  [0:2];
    logic signed [26:0] edge_corner [0:2];
    logic signed [32:0] dzdx;
    logic signed [32:0] dzdy;
    logic signed [34:0] dzdx3;

    assign is_tile     = loaded_q & ctx_tile[current_q];
    assign is_triangle = loaded_q & ~ctx_tile[current_q];
    assign x_min       = ctx_x_min[current_q];
    assign x_max       = ctx_x_max[current_q];
    assign y_min       = ctx_y_min[current_q];
    assign y_max       = ctx_y_max[current_q];
    assign compare     = ctx_compare[current_q];
    assign raising     = ctx_raising[current_q];
    assign edge_a      = ctx_edge_a[current_q];
    assign edge_a3     = ctx_edge_a3[current_q];
    assign edge_b      = ctx_edge_b[current_q];
    assign edge_corner = ctx_edge_corner[current_q];
    assign dzdx        = ctx_dzdx[current_q];
    assign dzdy        = ctx_dzdy[current_q];
    assign dzdx3       = ctx_dzdx3[current_q];

    // The first row of a triangle is read from its context, which setup
    // writes at the edge that loads the scanner. Later rows come from the
    // row registers, which take the row step only.
    logic signed [40:0] edge_now [0:2];
    logic signed [43:0] depth_now;
    logic signed [43:0] origin_now;

    for (genvar i = 0; i < 3; i++) begin : g_edge_now
        assign edge_now[i] = first_q ? ctx_edge_origin[current_q][i] : edge_row_q[i];
    end

    assign depth_now  = first_q ? ctx_depth_reject[current_q] : depth_row_q;
    assign origin_now = first_q ? ctx_depth_origin[current_q] : origin_row_q;

    // ============================================================
    // Row test
    // ============================================================

    logic       box_empty;
    logic       last_row;
    logic [3:0] column_in_box;
    logic [3:0] edge_pass;
    logic [3:0] depth_reject;
    logic       depth_test_on;
    logic       strict;

    assign box_empty     = (x_min > x_max) | (y_min > y_max);
    assign last_row      = box_empty | (row_q == y_max[3:2]);
    assign column_in_box = (4'b1111 << x_min[3:2]) & (4'b1111 >> (2'd3 - x_max[3:2]));

    // Edge test at the largest corner of each block's sample extent
    for (genvar bx = 0; bx < 4; bx++) begin : g_block
        logic [2:0]         edge_inside;
        logic               margin_positive;
        logic signed [45:0] depth_column;
        logic [23:0]        far_depth;
        logic               far_zero;
        logic               far_max;

        for (genvar i = 0; i < 3; i++) begin : g_edge
            logic signed [41:0] column_term;

            if (bx == 0) begin : g_first
                assign column_term = '0;
            end else if (bx == 3) begin : g_last
                assign column_term = 42'(edge_a3[i]) <<< 10;
            end else begin : g_middle
                assign column_term = 42'(edge_a[i]) <<< (9 + bx);
            end

            assign edge_inside[i] = (42'(edge_now[i]) + (42'(edge_corner[i]) <<< 5) + column_term) >= 42'sd0;
        end

        assign edge_pass[bx] = &edge_inside;

        // Depth test at the nearest corner: the margin is not negative
        // exactly when the rounded nearest depth reaches far + strict.
        if (bx == 0) begin : g_depth_first
            assign depth_column = '0;
        end else if (bx == 3) begin : g_depth_last
            assign depth_column = 46'(dzdx3) <<< 5;
        end else begin : g_depth_middle
            assign depth_column = 46'(dzdx) <<< (4 + bx);
        end

        assign far_depth       = block_far_depth[{row_q, 2'(bx)}];
        assign far_zero        = (far_depth == 24'd0);
        assign far_max         = (far_depth == DEPTH_MAX);
        assign margin_positive = (46'(depth_now) + depth_column + $signed({11'h7FF, ~far_depth, 11'd0})) >= 46'sd0;

        assign depth_reject[bx] = reject_allow & ((compare == COMPARE_NEVER) | (depth_test_on & (strict ? (~far_max & margin_positive) : (far_zero | margin_positive))));
    end

    assign strict        = (compare == COMPARE_EQUAL) | (compare == COMPARE_LEQUAL);
    assign depth_test_on = (compare == COMPARE_LESS) | strict;

    // ============================================================
    // Block choice
    // ============================================================

    logic [3:0] candidates;
    logic [3:0] survivors;
    logic [3:0] pick;
    logic [1:0] pick_bx;
    logic [3:0] remaining;
    logic       any_survivor;
    logic       step;
    logic [1:0] pair_bx;

    assign candidates   = (box_empty ? 4'd0 : column_in_box) & edge_pass;
    assign survivors    = candidates & ~depth_reject & ~issued_q;
    assign pick_bx      = survivors[0] ? 2'd0 : survivors[1] ? 2'd1 : survivors[2] ? 2'd2 : 2'd3;
    assign pick         = 4'b0001 << pick_bx;
    assign remaining    = survivors & ~pick;
    assign any_survivor = |survivors;
    assign step         = loaded_q & scan_allow;

    // The survivors of a row are contiguous, so the block east of the
    // first one is the only partner that a pair needs.
    assign pair_bx = pick_bx + 2'd1;

    // Each half block is tested over its own sample extent, 1/8 to 15/8
    // pixel east of its west edge, so that a half outside an edge or the box
    // takes no cycle. The block's corner moves by 2a towards the half's,
    // west where a is positive and east where it is negative. A half that
    // passes lies in a block that passes.
    if (COVERAGE_WIDTH == 2) begin : g_half_test
        logic [7:0] half_candidates;

        for (genvar n = 0; n < 8; n++) begin : g_half
            localparam int BX   = n / 2;
            localparam int EAST = n % 2;

            localparam int WEST_PIXEL = 4 * BX + 2 * EAST;

            logic [2:0] edge_inside;
            logic       box_west;
            logic       box_east;

            for (genvar i = 0; i < 3; i++) begin : g_edge
                logic signed [26:0] corner;
                logic signed [41:0] column_term;

                if (EAST == 1) begin : g_east
                    logic a_negative;

                    assign a_negative = edge_a[i][20];
                    assign corner     = edge_corner[i] + (a_negative ? 27'(edge_a[i]) <<< 4 : 27'sd0);
                end else begin : g_west
                    logic a_positive;

                    assign a_positive = ~edge_a[i][20] & (|edge_a[i]);
                    assign corner     = edge_corner[i] - (a_positive ? 27'(edge_a[i]) <<< 4 : 27'sd0);
                end

                if (BX == 0) begin : g_first
                    assign column_term = '0;
                end else if (BX == 3) begin : g_last
                    assign column_term = 42'(edge_a3[i]) <<< 10;
                end else begin : g_middle
                    assign column_term = 42'(edge_a[i]) <<< (9 + BX);
                end

                assign edge_inside[i] = (42'(edge_now[i]) + (42'(corner) <<< 5) + column_term) >= 42'sd0;
            end

            // box reaches the half from the west and from the east
            if (WEST_PIXEL == 0) begin : g_tile_west
                assign box_west = 1'b1;
            end else begin : g_box_west
                assign box_west = x_max >= 4'(WEST_PIXEL);
            end

            if (WEST_PIXEL == 14) begin : g_tile_east
                assign box_east = 1'b1;
            end else begin : g_box_east
                assign box_east = x_min <= 4'(WEST_PIXEL + 1);
            end

            assign half_candidates[n] = ~box_empty & box_west & box_east & (&edge_inside);
        end
    end

    // A raising triangle counts its quads in every surviving block when the
    // row is first tested, before any of its blocks can reach the queue.
    // With half blocks only the halves that will be issued are counted.
    logic [2:0] block_quads [0:3];

    for (genvar bx = 0; bx < 4; bx++) begin : g_block_quads
        if (COVERAGE_WIDTH == 2) begin : g_half_quads
            logic west_half;
            logic east_half;

            assign west_half       = g_half_test.half_candidates[2 * bx];
            assign east_half       = g_half_test.half_candidates[2 * bx + 1];
            assign block_quads[bx] = {west_half & east_half, west_half ^ east_half, 1'b0};
        end else begin : g_whole_quads
            assign block_quads[bx] = 3'd4;
        end
    end

    always_comb begin
        scan_raise_add = 5'd0;
        if (is_triangle && fresh_q && raising) begin
            for (int bx = 0; bx < 4; bx++) begin
                scan_raise_add = scan_raise_add + (candidates[bx] ? {2'd0, block_quads[bx]} : 5'd0);
            end
        end
    end

    // ============================================================
    // Issue and row advance
    // ============================================================

    logic       issue;
    logic       issue_half;
    logic       issue_pair;
    logic [1:0] issue_bx;
    logic       block_done;
    logic       row_done;
    logic       finish;
    logic       advance;

    if (COVERAGE_WIDTH == 2) begin : g_half
        logic [7:0] half_survivors;
        logic [7:0] half_pick;
        logic [7:0] half_last;
        logic [2:0] half_pick_index;
        logic       second_survives;
        logic       third_survives;
        logic       take_second;
        logic       take_third;
        logic       next_block;
        logic [1:0] issue_east_halves;
        logic [7:0] half_issued_q;

        always_comb begin
            for (int n = 0; n < 8; n++) begin
                half_survivors[n] = g_half_test.half_candidates[n] & ~depth_reject[n / 2] & ~half_issued_q[n];
            end
        end

        always_comb begin
            half_pick_index = 3'd7;
            for (int n = 7; n >= 0; n--) begin
                if (half_survivors[n]) begin
                    half_pick_index = 3'(n);
                end
            end
        end

        assign half_pick       = 8'b0000_0001 << half_pick_index;
        assign second_survives = |(half_survivors & (half_pick << 1));
        assign third_survives  = |(half_survivors & (half_pick << 2));

        // The surviving halves of a row are contiguous, so the first one is
        // issued with up to two east neighbours. Halves of one block share a
        // queue entry, and the halves of the next block take a second one,
        // which the pair credit must allow.
        assign take_second = second_survives & (~half_pick_index[0] | scan_allow_pair);
        assign take_third  = take_second & third_survives & (half_pick_index[0] | scan_allow_pair);
        assign next_block  = half_pick_index[0] ? take_second : take_third;
        assign half_last   = take_third ? half_pick << 2 : take_second ? half_pick << 1 : half_pick;

        /* verilator lint_off UNUSEDSIGNAL */
        logic unused_block_choice;
        /* verilator lint_on UNUSEDSIGNAL */

        assign unused_block_choice = any_survivor ^ (^remaining);

        always_comb begin
            issue             = 1'b0;
            issue_half        = half_pick_index[0];
            issue_bx          = half_pick_index[2:1];
            issue_pair        = 1'b0;
            issue_east_halves = 2'd0;
            block_done        = 1'b0;
            row_done          = 1'b0;
            if (is_triangle && step) begin
                issue             = |half_survivors;
                issue_pair        = issue & next_block;
                issue_east_halves = issue ? {take_third, take_second & ~take_third} : 2'd0;
                block_done        = issue;
                row_done          = ~|(half_survivors & ~((half_last << 1) - 8'd1));
            end
        end

        // Every half up to the last issued one counts as passed, so that a
        // half whose rejection lifts later is never issued out of order.
        always_ff @(posedge clk) begin
            if (reset_q || row_done) begin
                half_issued_q <= 8'd0;
            end else if (issue) begin
                half_issued_q <= half_issued_q | ((half_last << 1) - 8'd1);
            end
        end
    end else begin : g_whole
        logic       pair_ready;
        logic [3:0] pair_mask;

        assign pair_ready = (pick_bx != 2'd3) & remaining[pair_bx] & scan_allow_pair;
        assign pair_mask  = issue_pair ? (4'b0001 << pair_bx) : 4'd0;

        always_comb begin
            issue      = is_triangle & step & any_survivor;
            issue_half = 1'b0;
            issue_pair = issue & pair_ready;
            issue_bx   = pick_bx;
            block_done = issue;
            row_done   = is_triangle & step & ~|(remaining & ~pair_mask);
        end
    end

    assign finish  = (is_tile & step) | (row_done & last_row);
    assign advance = row_done & ~last_row;

    // ============================================================
    // Next item
    // ============================================================

    logic next_ctx;
    logic load_direct;
    logic load_pending;
    logic load;

    assign next_ctx     = finish ? ~current_q : current_q;
    assign load_direct  = setup_write & (setup_ctx == next_ctx);
    assign load_pending = pending_q[next_ctx];
    assign load         = (finish | ~loaded_q) & (load_direct | load_pending);

    always_ff @(posedge clk) begin
        if (reset_q) begin
            loaded_q  <= 1'b0;
            current_q <= 1'b0;
            pending_q <= 2'b00;
        end else begin
            if (finish | ~loaded_q) begin
                loaded_q  <= load;
                current_q <= next_ctx;
            end
            for (int k = 0; k < 2; k++) begin
                if (setup_write && setup_ctx == 1'(k) && !(load_direct && next_ctx == 1'(k))) begin
                    pending_q[k] <= 1'b1;
                end else if (load && next_ctx == 1'(k)) begin
                    pending_q[k] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            row_q    <= load_direct ? setup_row : ctx_y_min[next_ctx][3:2];
            first_q  <= 1'b1;
            fresh_q  <= 1'b1;
            issued_q <= 4'd0;
        end else if (advance) begin
            row_q    <= row_q + 2'd1;
            first_q  <= 1'b0;
            fresh_q  <= 1'b1;
            issued_q <= 4'd0;
        end else begin
            if (loaded_q) begin
                fresh_q <= 1'b0;
            end
            // Every block up to the issued one counts as passed, so that a
            // block whose rejection lifts later is never issued out of order.
            if (block_done) begin
                issued_q <= issued_q | ((4'b0010 << issue_bx) - 4'd1) | (issue_pair ? (4'b0010 << pair_bx) - 4'd1 : 4'd0);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            for (int i = 0; i < 3; i++) begin
                edge_row_q[i] <= edge_now[i] + (41'(edge_b[i]) <<< 10);
            end
            depth_row_q  <= depth_now + (44'(dzdy) <<< 5);
            origin_row_q <= origin_now + (44'(dzdy) <<< 5);
        end
    end

    // ============================================================
    // Issued item
    // ============================================================

    logic               emit;
    logic signed [32:0] edge_out [0:2];

    assign emit              = (is_tile & step) | issue | (row_done & last_row);
    assign scan_take         = (is_tile & step) | issue;
    assign scan_take_pair    = issue_pair;
    assign scan_tile_issue   = is_tile & step;
    assign scan_release_mask = {is_tile & step & current_q, is_tile & step & ~current_q};

    // The issued values are the edges at the west origin of the block and
    // the depth at the block origin, formed for every block of the row
    // beside the row test so that the choice only selects one. An edge value
    // is saturated to 33 bits: over the samples of a block and its east
    // neighbour an edge moves by less than 2^32, so a value beyond it
    // decides every sample of both the same way as the saturated one.
    localparam int REGIONS = (COVERAGE_WIDTH == 2) ? 8 : 4;

    logic [$clog2(REGIONS)-1:0] region;
    logic signed [32:0] edge_region [0:REGIONS-1][0:2];
    logic signed [43:0] depth_block [0:3];

    if (COVERAGE_WIDTH == 2) begin : g_region_half
        assign region = {issue_bx, issue_half};
    end else begin : g_region_whole
        assign region = issue_bx;
    end

    for (genvar n = 0; n < REGIONS; n++) begin : g_region
        localparam int BX   = (COVERAGE_WIDTH == 2) ? n / 2 : n;
        localparam int EAST = (COVERAGE_WIDTH == 2) ? n % 2 : 0;

        for (genvar i = 0; i < 3; i++) begin : g_edge_out
            logic signed [41:0] column_term;
            logic signed [41:0] edge_value;

            if (BX == 0) begin : g_first
                assign column_term = '0;
            end else if (BX == 3) begin : g_last
                assign column_term = 42'(edge_a3[i]) <<< 10;
            end else begin : g_middle
                assign column_term = 42'(edge_a[i]) <<< (9 + BX);
            end

            if (EAST == 1) begin : g_east
                assign edge_value = 42'(edge_now[i]) + column_term + (42'(edge_a[i]) <<< 9);
            end else begin : g_west
                assign edge_value = 42'(edge_now[i]) + column_term;
            end

            always_comb begin
                if (edge_value > 42'shFFFF_FFFF) begin
                    edge_region[n][i] = 33'shFFFF_FFFF;
                end else if (edge_value < -42'sh1_0000_0000) begin
                    edge_region[n][i] = -33'sh1_0000_0000;
                end else begin
                    edge_region[n][i] = 33'(edge_value);
                end
            end
        end
    end

    for (genvar bx = 0; bx < 4; bx++) begin : g_depth_out
        if (bx == 0) begin : g_first
            assign depth_block[bx] = origin_now;
        end else if (bx == 3) begin : g_last
            assign depth_block[bx] = origin_now + (44'(dzdx3) <<< 5);
        end else begin : g_middle
            assign depth_block[bx] = origin_now + (44'(dzdx) <<< (4 + bx));
        end
    end

    assign edge_out = edge_region[region];

    // row terms of coverage, formed once per item from the current context
    logic signed [22:0] edge_b3    [0:2];
    logic signed [24:0] row_offset [0:2][0:3];

    for (genvar i = 0; i < 3; i++) begin : g_row_terms
        assign edge_b3[i] = 23'(edge_b[i]) + (23'(edge_b[i]) <<< 1);

        for (genvar s = 0; s < 4; s++) begin : g_row_offset
            assign row_offset[i][s] = 25'(edge_a[i]) * 25'(SAMPLE_X[s])
                                    + 25'(edge_b[i]) * 25'(SAMPLE_Y[s]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset_q) begin
            scan_valid_q <= 1'b0;
        end else begin
            scan_valid_q <= emit;
        end
    end

    // The item fields load in every scanning cycle, not only on an issue,
    // so that the choice of the block drives no register enables. CV1 reads
    // them only behind scan_valid_q.
    logic item_clk;

    clock_gate u_item_gate (
        .clk         (clk),
        .enable      (loaded_q),
        .test_enable (scan_en),
        .gated_clk   (item_clk)
    );

    always_ff @(posedge item_clk) begin
        scan_block_q      <= issue;
        scan_pair_q       <= issue_pair;
        scan_tile_q       <= is_tile;
        scan_release_q    <= ~is_tile & finish;
        scan_ctx_q        <= current_q;
        scan_bx_q         <= issue_bx;
        scan_by_q         <= row_q;
        scan_half_q       <= issue_half;
        scan_raising_q    <= raising;
        scan_edge_q       <= edge_out;
        scan_edge_a_q     <= edge_a;
        scan_edge_a3_q    <= edge_a3;
        scan_edge_b_q     <= edge_b;
        scan_edge_b3_q    <= edge_b3;
        scan_row_offset_q <= row_offset;
        // a TILE's context holds its tile number and clear depth here
        if (is_tile) begin
            scan_depth_q <= ctx_depth_reject[current_q];
        end else begin
            scan_depth_q <= depth_block[issue_bx];
        end
    end

    // east halves, and the depth origin of the next block
    if (COVERAGE_WIDTH == 2) begin : g_half_out
        always_ff @(posedge item_clk) begin
            scan_east_halves_q <= g_half.issue_east_halves;
            scan_depth_pair_q  <= depth_block[issue_bx + 2'd1];
        end
    end else begin : g_block_out
        assign scan_east_halves_q = 2'd0;

        always_ff @(posedge item_clk) begin
            scan_depth_pair_q <= depth_block[pair_bx];
        end
    end

endmodule
