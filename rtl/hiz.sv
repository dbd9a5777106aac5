// ============================================================
// hiz.sv   quad and block farthest-depth registers
// ============================================================

module hiz (
    input  logic               clk,
    input  logic               reset_q,
    input  logic               scan_en,

    // depth test item in W
    input  logic               update_valid,
    input  logic               update_tile,
    input  logic [5:0]         update_quad,
    input  logic [1:0]         update_known,
    input  logic               update_raising,
    input  logic               update_epoch,
    input  logic [23:0]        update_depth [0:15],
    input  logic [23:0]        update_clear_depth,
    input  logic               epoch,

    // counter events from the scanner and coverage
    input  logic signed [5:0]  scan_raise_delta,
    input  logic               scan_tile_issue,

    // to the scanner
    output logic [23:0]        block_far_depth [0:15],
    output logic               reject_allow
);

    // ============================================================
    // W: pixel maxima of the new row words
    // ============================================================

    logic [23:0] pixel_far [0:3];

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            logic [23:0] pair_low;
            logic [23:0] pair_high;
            pair_low     = (update_depth[4*p]     > update_depth[4*p + 1]) ? update_depth[4*p]     : update_depth[4*p + 1];
            pair_high    = (update_depth[4*p + 2] > update_depth[4*p + 3]) ? update_depth[4*p + 2] : update_depth[4*p + 3];
            pixel_far[p] = (pair_low > pair_high) ? pair_low : pair_high;
        end
    end

    // ============================================================
    // H1 stage registers
    // ============================================================

    logic        h1_valid_q;
    logic        h1_tile_q;
    logic [5:0]  h1_quad_q;
    logic [1:0]  h1_known_q;
    logic        h1_raising_q;
    logic        h1_epoch_q;
    logic [23:0] h1_pixel_far_q [0:3];
    logic [15:0] h1_block_select_q;

    always_ff @(posedge clk) begin
        if (reset_q) begin
            h1_valid_q <= 1'b0;
        end else begin
            h1_valid_q <= update_valid;
        end
    end

    // A TILE carries its clear depth in the first pixel maximum.
    always_ff @(posedge clk) begin
        h1_tile_q    <= update_tile;
        h1_quad_q    <= update_quad;
        h1_known_q   <= update_known;
        h1_raising_q <= update_raising;
        h1_epoch_q   <= update_epoch;
        h1_block_select_q <= 16'd1 << {update_quad[5:4], update_quad[2:1]};
        for (int p = 0; p < 4; p++) begin
            h1_pixel_far_q[p] <= pixel_far[p];
        end
        if (update_tile) begin
            h1_pixel_far_q[0] <= update_clear_depth;
        end
    end

    // ============================================================
    // H1: quad farthest depth
    // ============================================================

    logic [23:0] quad_far_q [0:63];
    logic [23:0] quad_old;
    logic [23:0] row_far [0:1];
    logic [23:0] row_or_old [0:1];
    logic [23:0] quad_new;
    logic [23:0] quad_load;
    logic        h1_tile_valid;
    logic        h1_update;

    assign h1_tile_valid = h1_valid_q & h1_tile_q;
    assign h1_update     = h1_valid_q & ~h1_tile_q & (h1_epoch_q == epoch);

    // A row that was neither read nor written keeps the old value's bound.
    always_comb begin
        for (int r = 0; r < 2; r++) begin
            row_far[r]    = (h1_pixel_far_q[2*r] > h1_pixel_far_q[2*r + 1]) ? h1_pixel_far_q[2*r] : h1_pixel_far_q[2*r + 1];
            row_or_old[r] = h1_known_q[r] ? row_far[r] : quad_old;
        end
        quad_new = (row_or_old[0] > row_or_old[1]) ? row_or_old[0] : row_or_old[1];
    end

    always_comb begin
        if (reset_q) begin
            quad_load = 24'hFFFFFF;
        end else if (h1_tile_q) begin
            quad_load = h1_pixel_far_q[0];
        end else begin
            quad_load = quad_new;
        end
    end

    for (genvar q = 0; q < 64; q++) begin : g_quad
        logic        quad_clk;
        logic [23:0] far_q;

        clock_gate u_quad_gate (
            .clk         (clk),
            .enable      (reset_q | h1_tile_valid | (h1_update & (h1_quad_q == 6'(q)))),
            .test_enable (scan_en),
            .gated_clk   (quad_clk)
        );

        always_ff @(posedge quad_clk) begin
            far_q <= quad_load;
        end

        assign quad_far_q[q] = far_q;
    end

    // ============================================================
    // H1: the block's four quads
    // ============================================================

    // The block is read through a one-hot select decoded in W. The other
    // quads of the block do not change at the end of H1, so H2 needs only
    // one more compare.
    logic [23:0] member_read [0:3];
    logic [23:0] member_far  [0:3];
    logic [23:0] column_far  [0:1];
    logic [23:0] others_far;
    logic [1:0]  own_member;

    assign own_member = {h1_quad_q[3], h1_quad_q[0]};

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            member_read[m] = 24'd0;
            for (int b = 0; b < 16; b++) begin
                member_read[m] = member_read[m] | ({24{h1_block_select_q[b]}} & quad_far_q[{b[3:2], m[1], b[1:0], m[0]}]);
            end
        end
    end

    assign quad_old = member_read[own_member];

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            member_far[m] = (2'(m) == own_member) ? 24'd0 : member_read[m];
        end
        column_far[0] = (member_far[0] > member_far[1]) ? member_far[0] : member_far[1];
        column_far[1] = (member_far[2] > member_far[3]) ? member_far[2] : member_far[3];
        others_far    = (column_far[0] > column_far[1]) ? column_far[0] : column_far[1];
    end

    // ============================================================
    // H2 stage registers
    // ============================================================

    logic        h2_valid_q;
    logic        h2_tile_q;
    logic        h2_update_q;
    logic [3:0]  h2_block_q;
    logic        h2_raising_q;
    logic [23:0] h2_quad_far_q;
    logic [23:0] h2_others_far_q;

    always_ff @(posedge clk) begin
        if (reset_q) begin
            h2_valid_q <= 1'b0;
        end else begin
            h2_valid_q <= h1_valid_q;
        end
    end

    // block index by*4 + bx of quad qy*8 + qx
    always_ff @(posedge clk) begin
        h2_tile_q       <= h1_tile_q;
        h2_update_q     <= h1_update;
        h2_block_q      <= {h1_quad_q[5:4], h1_quad_q[2:1]};
        h2_raising_q    <= h1_raising_q;
        h2_quad_far_q   <= quad_load;
        h2_others_far_q <= others_far;
    end

    // ============================================================
    // H2: block farthest depth
    // ============================================================

    logic [23:0] block_far_q [0:15];
    logic [23:0] block_load;
    logic        h2_tile_valid;
    logic        h2_update;

    assign h2_tile_valid = h2_valid_q & h2_tile_q;
    assign h2_update     = h2_valid_q & h2_update_q;

    // A TILE carries its clear depth as the quad value.
    always_comb begin
        if (reset_q) begin
            block_load = 24'hFFFFFF;
        end else if (h2_tile_q || h2_quad_far_q > h2_others_far_q) begin
            block_load = h2_quad_far_q;
        end else begin
            block_load = h2_others_far_q;
        end
    end

    for (genvar b = 0; b < 16; b++) begin : g_block
        logic        block_clk;
        logic [23:0] far_q;

        clock_gate u_block_gate (
            .clk         (clk),
            .enable      (reset_q | h2_tile_valid | (h2_update & (h2_block_q == 4'(b)))),
            .test_enable (scan_en),
            .gated_clk   (block_clk)
        );

        always_ff @(posedge block_clk) begin
            far_q <= block_load;
        end

        assign block_far_q[b] = far_q;
    end

    assign block_far_depth = block_far_q;

    // ============================================================
    // Rejection counters
    // ============================================================

    logic [5:0] raise_count_q;
    logic [3:0] tile_count_q;

    always_ff @(posedge clk) begin
        if (reset_q) begin
            raise_count_q <= 6'd0;
            tile_count_q  <= 4'd0;
        end else begin
            raise_count_q <= raise_count_q + scan_raise_delta - {5'd0, h2_valid_q & h2_raising_q};
            tile_count_q  <= tile_count_q + {3'd0, scan_tile_issue} - {3'd0, h2_tile_valid};
        end
    end

    assign reject_allow = (raise_count_q == 6'd0) & (tile_count_q == 4'd0);

endmodule
