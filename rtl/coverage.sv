// ============================================================
// coverage.sv   sample coverage array
// ============================================================

module coverage #(
    parameter int COVERAGE_WIDTH = 4
) (
    input  logic               clk,
    input  logic               reset_q,
    input  logic               scan_en,

    // item in CV1
    input  logic               scan_valid_q,
    input  logic               scan_block_q,
    input  logic               scan_tile_q,
    input  logic               scan_release_q,
    input  logic               scan_ctx_q,
    input  logic [1:0]         scan_bx_q,
    input  logic [1:0]         scan_by_q,
    input  logic               scan_half_q,
    input  logic               scan_raising_q,
    input  logic signed [32:0] scan_edge_q       [0:2],
    input  logic signed [43:0] scan_depth_q,
    input  logic               scan_pair_q,
    input  logic signed [43:0] scan_depth_pair_q,
    input  logic [1:0]         scan_east_halves_q,
    input  logic signed [20:0] scan_edge_a_q     [0:2],
    input  logic signed [22:0] scan_edge_a3_q    [0:2],
    input  logic signed [20:0] scan_edge_b_q     [0:2],
    input  logic signed [22:0] scan_edge_b3_q    [0:2],
    input  logic signed [24:0] scan_row_offset_q [0:2][0:3],

    // context registers
    input  logic [3:0]         ctx_x_min         [0:1],
    input  logic [3:0]         ctx_x_max         [0:1],
    input  logic [3:0]         ctx_y_min         [0:1],
    input  logic [3:0]         ctx_y_max         [0:1],
    input  logic signed [32:0] ctx_dzdx          [0:1],
    input  logic signed [32:0] ctx_dzdy          [0:1],
    input  logic signed [33:0] ctx_dzdsum        [0:1],

    // item in CV2, to the quad queue
    output logic               cover_valid,
    output logic               cover_block,
    output logic               cover_tile,
    output logic               cover_release,
    output logic               cover_ctx,
    output logic [1:0]         cover_bx,
    output logic [1:0]         cover_by,
    output logic [3:0]         cover_quads,
    output logic [15:0]        cover_mask        [0:3],
    output logic signed [40:0] cover_base        [0:3],

    // east neighbour of the block, tested in the same cycle
    output logic               cover_pair,
    output logic [3:0]         cover_pair_quads,
    output logic [15:0]        cover_pair_mask   [0:3],
    output logic signed [40:0] cover_pair_base   [0:3],

    // raising quads that turned out empty
    output logic [3:0]         cover_raise_sub
);

    // ============================================================
    // CV1 partial sums
    // ============================================================

    // Row r of the block is sample s = r % 4 of pixel row r / 4. Its sum is
    // the edge value at the block's west sample of that row divided by 256.
    // The scanner bounds the block's edge value to 33 bits and the row terms
    // stay below 2^31, so the sum fits 26 bits and needs no saturation.

    logic signed [25:0] row_sum    [0:15][0:2];
    logic signed [40:0] quad_base  [0:3];
    logic [COVERAGE_WIDTH-1:0] column_mask;
    logic [3:0]         row_mask;

    for (genvar i = 0; i < 3; i++) begin : g_edge
        logic signed [31:0] row_term [0:3];

        assign row_term[0] = '0;
        assign row_term[1] = 32'(scan_edge_b_q[i]) <<< 8;
        assign row_term[2] = 32'(scan_edge_b_q[i]) <<< 9;
        assign row_term[3] = 32'(scan_edge_b3_q[i]) <<< 8;

        for (genvar r = 0; r < 16; r++) begin : g_row
            logic signed [33:0] total;

            assign total         = 34'(scan_edge_q[i]) + 34'(row_term[r / 4]) + (34'(scan_row_offset_q[i][r % 4]) <<< 5);
            assign row_sum[r][i] = 26'(total >>> 8);
        end
    end

    // bounding box pixels of the tested region
    for (genvar c = 0; c < COVERAGE_WIDTH; c++) begin : g_column
        logic [3:0] pixel_x;

        if (COVERAGE_WIDTH == 2) begin : g_half
            assign pixel_x = {scan_bx_q, scan_half_q, 1'b0} + 4'(c % 2);
        end else begin : g_whole
            assign pixel_x = {scan_bx_q, 2'(c)};
        end

        assign column_mask[c] = (pixel_x >= ctx_x_min[scan_ctx_q]) & (pixel_x <= ctx_x_max[scan_ctx_q]);
    end

    for (genvar p = 0; p < 4; p++) begin : g_pixel_row
        logic [3:0] pixel_y;

        assign pixel_y     = {scan_by_q, 2'(p)};
        assign row_mask[p] = (pixel_y >= ctx_y_min[scan_ctx_q]) & (pixel_y <= ctx_y_max[scan_ctx_q]);
    end

    // Quad base depths. The scanner's value is the block origin with the
    // rounding half, saturated to 40 bits, and quad slot q = 2 * column + row
    // adds two pixels per quad column and row. A quad step is below 2^37 and
    // D0 adds less than 2^37 to a base, so a saturated origin still clamps
    // the same way. The origin is saturated ahead of the steps, which keeps
    // the saturation off the end of the sums.
    logic signed [39:0] origin;
    logic signed [37:0] quad_step [0:3];

    function automatic logic signed [39:0] origin_clamp(logic signed [43:0] depth);
        if (depth > 44'sh7F_FFFF_FFFF) begin
            return 40'sh7F_FFFF_FFFF;
        end else if (depth < -44'sh80_0000_0000) begin
            return -40'sh80_0000_0000;
        end
        return 40'(depth);
    endfunction

    always_comb begin
        if (scan_depth_q > 44'sh7F_FFFF_FFFF) begin
            origin = 40'sh7F_FFFF_FFFF;
        end else if (scan_depth_q < -44'sh80_0000_0000) begin
            origin = -40'sh80_0000_0000;
        end else begin
            origin = 40'(scan_depth_q);
        end
    end

    assign quad_step[0] = '0;
    assign quad_step[1] = 38'(ctx_dzdy[scan_ctx_q]) <<< 4;
    assign quad_step[2] = 38'(ctx_dzdx[scan_ctx_q]) <<< 4;
    assign quad_step[3] = 38'(ctx_dzdsum[scan_ctx_q]) <<< 4;

    for (genvar q = 0; q < 4; q++) begin : g_quad_base
        assign quad_base[q] = 41'(origin) + 41'(quad_step[q]);
    end

    // ============================================================
    // CV1 registers
    // ============================================================

    logic signed [25:0] row_sum_q     [0:15][0:2];
    logic signed [40:0] quad_base_q   [0:3];
    logic [COVERAGE_WIDTH-1:0] column_mask_q;
    logic [3:0]         row_mask_q;
    logic               cv2_valid_q;
    logic               cv2_block_q;
    logic               cv2_tile_q;
    logic               cv2_release_q;
    logic               cv2_ctx_q;
    logic [1:0]         cv2_bx_q;
    logic [1:0]         cv2_by_q;
    logic               cv2_raising_q;
    logic signed [20:0] cv2_edge_a_q  [0:2];
    logic               sums_clk;

    clock_gate u_sums_gate (
        .clk         (clk),
        .enable      (scan_valid_q),
        .test_enable (scan_en),
        .gated_clk   (sums_clk)
    );

    always_ff @(posedge clk) begin
        if (reset_q) begin
            cv2_valid_q <= 1'b0;
        end else begin
            cv2_valid_q <= scan_valid_q;
        end
    end

    // A TILE's tile number and clear depth ride in the origin field
    always_ff @(posedge sums_clk) begin
        row_sum_q     <= row_sum;
        column_mask_q <= column_mask;
        row_mask_q    <= row_mask;
        cv2_block_q   <= scan_block_q;
        cv2_tile_q    <= scan_tile_q;
        cv2_release_q <= scan_release_q;
        cv2_ctx_q     <= scan_ctx_q;
        cv2_bx_q      <= scan_bx_q;
        cv2_by_q      <= scan_by_q;
        cv2_raising_q <= scan_raising_q;
        cv2_edge_a_q  <= scan_edge_a_q;
        if (scan_tile_q) begin
            quad_base_q[0] <= {1'b0, scan_depth_q[39:0]};
            quad_base_q[1] <= quad_base[1];
            quad_base_q[2] <= quad_base[2];
            quad_base_q[3] <= quad_base[3];
        end else begin
            quad_base_q <= quad_base;
        end
    end

    // three times a for the east column of a whole block
    if (COVERAGE_WIDTH == 4) begin : g_step_three
        logic signed [22:0] cv2_edge_a3_q [0:2];

        always_ff @(posedge sums_clk) begin
            cv2_edge_a3_q <= scan_edge_a3_q;
        end
    end

    // ============================================================
    // CV2 sign tests
    // ============================================================

    // sample_in[r][c]: the sample of row r in tested column c is inside every edge
    logic [COVERAGE_WIDTH-1:0] sample_in [0:15];

    for (genvar r = 0; r < 16; r++) begin : g_test_row
        for (genvar c = 0; c < COVERAGE_WIDTH; c++) begin : g_test_column
            logic [2:0] edge_inside;

            for (genvar i = 0; i < 3; i++) begin : g_test_edge
                logic signed [26:0] step;

                if (c == 0) begin : g_zero
                    assign step = '0;
                end else if (c == 3) begin : g_three
                    assign step = 27'(g_step_three.cv2_edge_a3_q[i]);
                end else begin : g_shift
                    assign step = 27'(cv2_edge_a_q[i]) <<< (c - 1);
                end

                assign edge_inside[i] = (27'(row_sum_q[r][i]) + step) >= 27'sd0;
            end

            assign sample_in[r][c] = (&edge_inside) & column_mask_q[c] & row_mask_q[r / 4];
        end
    end

    // ============================================================
    // CV2 east half
    // ============================================================

    // At a width of 2 up to two halves east of the issued one are tested
    // with it. Their samples sit two to five pixels east of the issued
    // half's west column, so their sign tests reuse the row sums with steps
    // of 2a to 5a. A column that is not issued is masked like one outside
    // the box.
    if (COVERAGE_WIDTH == 2) begin : g_east_half
        logic [3:0]         east_column;
        logic signed [23:0] edge_a5       [0:2];
        logic [1:0]         cv2_east_q;
        logic               cv2_cross_q;
        logic signed [22:0] cv2_edge_a3_q [0:2];
        logic signed [23:0] cv2_edge_a5_q [0:2];
        logic [3:0]         east_column_q;
        logic [3:0]         east_in       [0:15];

        for (genvar c = 0; c < 4; c++) begin : g_column
            logic [4:0] pixel_x;
            logic       issued;

            assign pixel_x        = 5'({scan_bx_q, scan_half_q, 1'b0}) + 5'(c + 2);
            assign issued         = (c < 2) ? (scan_east_halves_q != 2'd0) : scan_east_halves_q[1];
            assign east_column[c] = issued & (pixel_x >= 5'(ctx_x_min[scan_ctx_q])) & (pixel_x <= 5'(ctx_x_max[scan_ctx_q]));
        end

        for (genvar i = 0; i < 3; i++) begin : g_step
            assign edge_a5[i] = 24'(scan_edge_a_q[i]) + (24'(scan_edge_a_q[i]) <<< 2);
        end

        always_ff @(posedge clk) begin
            if (reset_q) begin
                cv2_east_q  <= 2'd0;
                cv2_cross_q <= 1'b0;
            end else begin
                cv2_east_q  <= scan_valid_q ? scan_east_halves_q : 2'd0;
                cv2_cross_q <= scan_valid_q & scan_pair_q;
            end
        end

        always_ff @(posedge sums_clk) begin
            cv2_edge_a3_q <= scan_edge_a3_q;
            cv2_edge_a5_q <= edge_a5;
            east_column_q <= east_column;
        end

        for (genvar r = 0; r < 16; r++) begin : g_test_row
            for (genvar c = 0; c < 4; c++) begin : g_test_column
                logic [2:0] edge_inside;

                for (genvar i = 0; i < 3; i++) begin : g_test_edge
                    logic signed [26:0] step;

                    if (c == 0) begin : g_two
                        assign step = 27'(cv2_edge_a_q[i]) <<< 1;
                    end else if (c == 1) begin : g_three
                        assign step = 27'(cv2_edge_a3_q[i]);
                    end else if (c == 2) begin : g_four
                        assign step = 27'(cv2_edge_a_q[i]) <<< 2;
                    end else begin : g_five
                        assign step = 27'(cv2_edge_a5_q[i]);
                    end

                    assign edge_inside[i] = (27'(row_sum_q[r][i]) + step) >= 27'sd0;
                end

                assign east_in[r][c] = (&edge_inside) & east_column_q[c] & row_mask_q[r / 4];
            end
        end
    end

    // ============================================================
    // CV2 quad masks
    // ============================================================

    // Quad slot q = 2 * column + row inside the block, so the west column
    // comes first. Sample 4 * pixel + s of a quad sits in block row
    // 4 * (2 * quad row + pixel / 2) + s.
    logic [15:0] mask [0:3];
    logic [3:0]  quad_any;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        cv2_half;
    /* verilator lint_on UNUSEDSIGNAL */

    if (COVERAGE_WIDTH == 2) begin : g_half_register
        logic cv2_half_q;

        always_ff @(posedge sums_clk) begin
            cv2_half_q <= scan_half_q;
        end

        assign cv2_half = cv2_half_q;
    end else begin : g_no_half
        // a whole block is tested, the scanner never sets the half bit
        /* verilator lint_off UNUSEDSIGNAL */
        logic unused_half;
        /* verilator lint_on UNUSEDSIGNAL */

        assign unused_half = scan_half_q;
        assign cv2_half    = 1'b0;
    end

    for (genvar q = 0; q < 4; q++) begin : g_quad
        for (genvar t = 0; t < 16; t++) begin : g_sample
            localparam int PIXEL        = t / 4;
            localparam int SAMPLE       = t % 4;
            localparam int QUAD_COLUMN  = q / 2;
            localparam int QUAD_ROW     = q % 2;
            localparam int BLOCK_ROW    = 4 * (2 * QUAD_ROW + PIXEL / 2) + SAMPLE;
            localparam int BLOCK_COLUMN = 2 * QUAD_COLUMN + PIXEL % 2;

            if (COVERAGE_WIDTH == 2 && QUAD_COLUMN == 1) begin : g_half_east
                assign mask[q][t] = cv2_half ? sample_in[BLOCK_ROW][PIXEL % 2] : g_east_half.east_in[BLOCK_ROW][PIXEL % 2];
            end else if (COVERAGE_WIDTH == 2) begin : g_half
                assign mask[q][t] = (cv2_half == 1'(QUAD_COLUMN)) & sample_in[BLOCK_ROW][PIXEL % 2];
            end else begin : g_whole
                assign mask[q][t] = sample_in[BLOCK_ROW][BLOCK_COLUMN];
            end
        end

        assign quad_any[q] = cv2_block_q & (|mask[q]);
    end

    // ============================================================
    // East neighbour
    // ============================================================

    // The neighbour's samples sit four to seven pixels east of the block's
    // west column, so its sign tests reuse the block's row sums with steps
    // of 4a to 7a. Over both blocks an edge moves by less than 2^32, so a
    // saturated block origin still decides the neighbour's samples.
    if (COVERAGE_WIDTH == 4) begin : g_pair
        logic signed [23:0] pair_step      [0:3][0:2];
        logic [3:0]         pair_column;
        logic signed [39:0] pair_origin;
        logic signed [40:0] pair_base      [0:3];

        logic               cv2_pair_q;
        logic signed [23:0] cv2_pair_step_q [0:3][0:2];
        logic [3:0]         pair_column_q;
        logic signed [40:0] pair_base_q    [0:3];

        for (genvar i = 0; i < 3; i++) begin : g_step
            assign pair_step[0][i] = 24'(scan_edge_a_q[i]) <<< 2;
            assign pair_step[1][i] = (24'(scan_edge_a_q[i]) <<< 2) + 24'(scan_edge_a_q[i]);
            assign pair_step[2][i] = 24'(scan_edge_a3_q[i]) <<< 1;
            assign pair_step[3][i] = (24'(scan_edge_a_q[i]) <<< 3) - 24'(scan_edge_a_q[i]);
        end

        for (genvar c = 0; c < 4; c++) begin : g_column
            logic [3:0] pixel_x;

            assign pixel_x        = {scan_bx_q + 2'd1, 2'(c)};
            assign pair_column[c] = (pixel_x >= ctx_x_min[scan_ctx_q]) & (pixel_x <= ctx_x_max[scan_ctx_q]);
        end

        always_comb begin
            if (scan_depth_pair_q > 44'sh7F_FFFF_FFFF) begin
                pair_origin = 40'sh7F_FFFF_FFFF;
            end else if (scan_depth_pair_q < -44'sh80_0000_0000) begin
                pair_origin = -40'sh80_0000_0000;
            end else begin
                pair_origin = 40'(scan_depth_pair_q);
            end
        end

        for (genvar q = 0; q < 4; q++) begin : g_base
            assign pair_base[q] = 41'(pair_origin) + 41'(quad_step[q]);
        end

        always_ff @(posedge clk) begin
            if (reset_q) begin
                cv2_pair_q <= 1'b0;
            end else begin
                cv2_pair_q <= scan_valid_q & scan_pair_q;
            end
        end

        always_ff @(posedge sums_clk) begin
            cv2_pair_step_q <= pair_step;
            pair_column_q   <= pair_column;
            pair_base_q     <= pair_base;
        end

        // sign tests
        logic [3:0] pair_in [0:15];

        for (genvar r = 0; r < 16; r++) begin : g_test_row
            for (genvar c = 0; c < 4; c++) begin : g_test_column
                logic [2:0] edge_inside;

                for (genvar i = 0; i < 3; i++) begin : g_test_edge
                    assign edge_inside[i] = (27'(row_sum_q[r][i]) + 27'(cv2_pair_step_q[c][i])) >= 27'sd0;
                end

                assign pair_in[r][c] = (&edge_inside) & pair_column_q[c] & row_mask_q[r / 4];
            end
        end

        // quad masks
        for (genvar q = 0; q < 4; q++) begin : g_quad
            for (genvar t = 0; t < 16; t++) begin : g_sample
                localparam int PIXEL        = t / 4;
                localparam int SAMPLE       = t % 4;
                localparam int BLOCK_ROW    = 4 * (2 * (q % 2) + PIXEL / 2) + SAMPLE;
                localparam int BLOCK_COLUMN = 2 * (q / 2) + PIXEL % 2;

                assign cover_pair_mask[q][t] = pair_in[BLOCK_ROW][BLOCK_COLUMN];
            end

            assign cover_pair_quads[q] = cv2_pair_q & (|cover_pair_mask[q]);
        end

        assign cover_pair      = cv2_pair_q;
        assign cover_pair_base = pair_base_q;

        // whole blocks are issued with no east halves
        /* verilator lint_off UNUSEDSIGNAL */
        logic [1:0] unused_east_halves;
        /* verilator lint_on UNUSEDSIGNAL */

        assign unused_east_halves = scan_east_halves_q;
    end else begin : g_half_pair
        // The next block's halves sit four or two pixels east of the issued
        // half, as that is its block's west or east half.
        logic signed [40:0] pair_base   [0:3];
        logic signed [40:0] pair_base_q [0:3];

        for (genvar q = 0; q < 4; q++) begin : g_base
            assign pair_base[q] = 41'(origin_clamp(scan_depth_pair_q)) + 41'(quad_step[q]);
        end

        always_ff @(posedge sums_clk) begin
            pair_base_q <= pair_base;
        end

        for (genvar q = 0; q < 4; q++) begin : g_quad
            for (genvar t = 0; t < 16; t++) begin : g_sample
                localparam int PIXEL     = t / 4;
                localparam int SAMPLE    = t % 4;
                localparam int BLOCK_ROW = 4 * (2 * (q % 2) + PIXEL / 2) + SAMPLE;

                if (q < 2) begin : g_west
                    assign cover_pair_mask[q][t] = cv2_half ? g_east_half.east_in[BLOCK_ROW][PIXEL % 2]
                                                            : g_east_half.east_in[BLOCK_ROW][2 + PIXEL % 2];
                end else begin : g_east
                    assign cover_pair_mask[q][t] = cv2_half & g_east_half.east_in[BLOCK_ROW][2 + PIXEL % 2];
                end
            end

            assign cover_pair_quads[q] = g_east_half.cv2_cross_q & (|cover_pair_mask[q]);
        end

        assign cover_pair      = g_east_half.cv2_cross_q;
        assign cover_pair_base = pair_base_q;
    end

    // ============================================================
    // CV2 outputs
    // ============================================================

    logic [3:0] covered_count;
    logic [3:0] tested_quads;

    always_comb begin
        covered_count = 4'd0;
        for (int q = 0; q < 4; q++) begin
            covered_count = covered_count + {3'd0, quad_any[q]} + {3'd0, cover_pair_quads[q]};
        end
    end

    if (COVERAGE_WIDTH == 2) begin : g_half_tested
        assign tested_quads = 4'd2 + {1'b0, g_east_half.cv2_east_q, 1'b0};
    end else begin : g_block_tested
        assign tested_quads = cover_pair ? 4'd8 : 4'd4;
    end

    // The empty quads of a raising block leave the raise count one cycle
    // after CV2. A late decrement only keeps rejection off a cycle longer,
    // and it takes the sign tests off the counter's path.
    always_ff @(posedge clk) begin
        if (reset_q) begin
            cover_raise_sub <= 4'd0;
        end else if (cv2_valid_q && cv2_block_q && cv2_raising_q) begin
            cover_raise_sub <= tested_quads - covered_count;
        end else begin
            cover_raise_sub <= 4'd0;
        end
    end

    assign cover_valid   = cv2_valid_q;
    assign cover_block   = cv2_block_q;
    assign cover_tile    = cv2_tile_q;
    assign cover_release = cv2_release_q;
    assign cover_ctx     = cv2_ctx_q;
    assign cover_bx      = cv2_bx_q;
    assign cover_by      = cv2_by_q;
    assign cover_quads   = quad_any;
    assign cover_mask    = mask;
    assign cover_base    = quad_base_q;

endmodule
