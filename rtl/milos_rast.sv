// ============================================================
// milos_rast.sv   fine rasterizer top level
// ============================================================

module milos_rast #(
    parameter int COVERAGE_WIDTH = 4
) (
    input  logic         clk,
    input  logic         rst_n,

    // west port
    input  logic         tri_valid,
    input  logic [191:0] tri_data,
    output logic         tri_ready,

    // east port
    output logic         quad_valid,
    output logic [63:0]  quad_data,
    input  logic         quad_ready,

    // scan
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // ============================================================
    // Reset and state
    // ============================================================

    logic       reset_early_q;
    logic       reset_q;
    logic       state_load;
    logic [2:0] state_compare;
    logic       state_write_enable;
    logic       state_merge_enable;
    logic [2:0] compare_q;
    logic       write_enable_q;
    logic       merge_enable_q;

    rast_ctrl u_rast_ctrl (
        .clk                (clk),
        .rst_n              (rst_n),
        .reset_early_q      (reset_early_q),
        .reset_q            (reset_q),
        .state_load         (state_load),
        .state_compare      (state_compare),
        .state_write_enable (state_write_enable),
        .state_merge_enable (state_merge_enable),
        .compare_q          (compare_q),
        .write_enable_q     (write_enable_q),
        .merge_enable_q     (merge_enable_q)
    );

    // ============================================================
    // Input stage
    // ============================================================

    logic         offer_triangle;
    logic         offer_tile;
    logic [185:0] head_data;
    logic [185:0] tri0_data;
    logic         setup_take;

    tri_in u_tri_in (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .reset_early_q      (reset_early_q),
        .reset_q            (reset_q),
        .tri_valid          (tri_valid),
        .tri_data           (tri_data),
        .tri_ready          (tri_ready),
        .offer_triangle     (offer_triangle),
        .offer_tile         (offer_tile),
        .head_data          (head_data),
        .tri0_data          (tri0_data),
        .setup_take         (setup_take),
        .state_load         (state_load),
        .state_compare      (state_compare),
        .state_write_enable (state_write_enable),
        .state_merge_enable (state_merge_enable)
    );

    // ============================================================
    // Triangle setup
    // ============================================================

    logic [1:0]         release_mask;
    logic               setup_write;
    logic               setup_ctx;
    logic [1:0]         setup_row;

    logic               ctx_tile          [0:1];
    logic [3:0]         ctx_x_min         [0:1];
    logic [3:0]         ctx_x_max         [0:1];
    logic [3:0]         ctx_y_min         [0:1];
    logic [3:0]         ctx_y_max         [0:1];
    logic [7:0]         ctx_tag           [0:1];
    logic [2:0]         ctx_compare       [0:1];
    logic               ctx_write_enable  [0:1];
    logic               ctx_merge_enable  [0:1];
    logic               ctx_raising       [0:1];
    logic signed [40:0] ctx_edge_origin   [0:1][0:2];
    logic signed [20:0] ctx_edge_a        [0:1][0:2];
    logic signed [22:0] ctx_edge_a3       [0:1][0:2];
    logic signed [20:0] ctx_edge_b        [0:1][0:2];
    logic signed [26:0] ctx_edge_corner   [0:1][0:2];
    logic signed [43:0] ctx_depth_reject  [0:1];
    logic signed [43:0] ctx_depth_origin  [0:1];
    logic signed [32:0] ctx_dzdx          [0:1];
    logic signed [32:0] ctx_dzdy          [0:1];
    logic signed [34:0] ctx_dzdx3         [0:1];
    logic signed [33:0] ctx_dzdsum        [0:1];
    logic signed [36:0] ctx_sample_offset [0:1][0:3];

    tri_setup u_tri_setup (
        .clk                (clk),
        .reset_q            (reset_q),
        .scan_en            (scan_en),
        .offer_triangle     (offer_triangle),
        .offer_tile         (offer_tile),
        .head_data          (head_data),
        .tri0_data          (tri0_data),
        .setup_take         (setup_take),
        .compare_q          (compare_q),
        .write_enable_q     (write_enable_q),
        .merge_enable_q     (merge_enable_q),
        .release_mask       (release_mask),
        .setup_write        (setup_write),
        .setup_ctx          (setup_ctx),
        .setup_row          (setup_row),
        .ctx_tile           (ctx_tile),
        .ctx_x_min          (ctx_x_min),
        .ctx_x_max          (ctx_x_max),
        .ctx_y_min          (ctx_y_min),
        .ctx_y_max          (ctx_y_max),
        .ctx_tag            (ctx_tag),
        .ctx_compare        (ctx_compare),
        .ctx_write_enable   (ctx_write_enable),
        .ctx_merge_enable   (ctx_merge_enable),
        .ctx_raising        (ctx_raising),
        .ctx_edge_origin    (ctx_edge_origin),
        .ctx_edge_a         (ctx_edge_a),
        .ctx_edge_a3        (ctx_edge_a3),
        .ctx_edge_b         (ctx_edge_b),
        .ctx_edge_corner    (ctx_edge_corner),
        .ctx_depth_reject   (ctx_depth_reject),
        .ctx_depth_origin   (ctx_depth_origin),
        .ctx_dzdx           (ctx_dzdx),
        .ctx_dzdy           (ctx_dzdy),
        .ctx_dzdx3          (ctx_dzdx3),
        .ctx_dzdsum         (ctx_dzdsum),
        .ctx_sample_offset  (ctx_sample_offset)
    );

    // ============================================================
    // Block scanner
    // ============================================================

    logic [23:0]        block_far_depth   [0:15];
    logic               reject_allow;
    logic [4:0]         scan_raise_add;
    logic               scan_tile_issue;
    logic               scan_allow;
    logic               scan_allow_pair;
    logic               scan_take;
    logic               scan_take_pair;
    logic [1:0]         scan_release_mask;
    logic               scan_valid_q;
    logic               scan_block_q;
    logic               scan_tile_q;
    logic               scan_release_q;
    logic               scan_ctx_q;
    logic [1:0]         scan_bx_q;
    logic [1:0]         scan_by_q;
    logic               scan_half_q;
    logic               scan_raising_q;
    logic signed [32:0] scan_edge_q       [0:2];
    logic signed [43:0] scan_depth_q;
    logic               scan_pair_q;
    logic signed [43:0] scan_depth_pair_q;
    logic [1:0]         scan_east_halves_q;
    logic signed [20:0] scan_edge_a_q     [0:2];
    logic signed [22:0] scan_edge_a3_q    [0:2];
    logic signed [20:0] scan_edge_b_q     [0:2];
    logic signed [22:0] scan_edge_b3_q    [0:2];
    logic signed [24:0] scan_row_offset_q [0:2][0:3];

    block_scan #(
        .COVERAGE_WIDTH (COVERAGE_WIDTH)
    ) u_block_scan (
        .clk                (clk),
        .reset_q            (reset_q),
        .scan_en            (scan_en),
        .setup_write        (setup_write),
        .setup_ctx          (setup_ctx),
        .setup_row          (setup_row),
        .ctx_tile           (ctx_tile),
        .ctx_x_min          (ctx_x_min),
        .ctx_x_max          (ctx_x_max),
        .ctx_y_min          (ctx_y_min),
        .ctx_y_max          (ctx_y_max),
        .ctx_compare        (ctx_compare),
        .ctx_raising        (ctx_raising),
        .ctx_edge_origin    (ctx_edge_origin),
        .ctx_edge_a         (ctx_edge_a),
        .ctx_edge_a3        (ctx_edge_a3),
        .ctx_edge_b         (ctx_edge_b),
        .ctx_edge_corner    (ctx_edge_corner),
        .ctx_depth_reject   (ctx_depth_reject),
        .ctx_depth_origin   (ctx_depth_origin),
        .ctx_dzdx           (ctx_dzdx),
        .ctx_dzdy           (ctx_dzdy),
        .ctx_dzdx3          (ctx_dzdx3),
        .block_far_depth    (block_far_depth),
        .reject_allow       (reject_allow),
        .scan_raise_add     (scan_raise_add),
        .scan_tile_issue    (scan_tile_issue),
        .scan_allow         (scan_allow),
        .scan_allow_pair    (scan_allow_pair),
        .scan_take          (scan_take),
        .scan_take_pair     (scan_take_pair),
        .scan_release_mask  (scan_release_mask),
        .scan_valid_q       (scan_valid_q),
        .scan_block_q       (scan_block_q),
        .scan_tile_q        (scan_tile_q),
        .scan_release_q     (scan_release_q),
        .scan_ctx_q         (scan_ctx_q),
        .scan_bx_q          (scan_bx_q),
        .scan_by_q          (scan_by_q),
        .scan_half_q        (scan_half_q),
        .scan_raising_q     (scan_raising_q),
        .scan_edge_q        (scan_edge_q),
        .scan_depth_q       (scan_depth_q),
        .scan_pair_q        (scan_pair_q),
        .scan_depth_pair_q  (scan_depth_pair_q),
        .scan_east_halves_q (scan_east_halves_q),
        .scan_edge_a_q      (scan_edge_a_q),
        .scan_edge_a3_q     (scan_edge_a3_q),
        .scan_edge_b_q      (scan_edge_b_q),
        .scan_edge_b3_q     (scan_edge_b3_q),
        .scan_row_offset_q  (scan_row_offset_q)
    );

    // ============================================================
    // Coverage array
    // ============================================================

    logic               cover_valid;
    logic               cover_block;
    logic               cover_tile;
    logic               cover_release;
    logic               cover_ctx;
    logic [1:0]         cover_bx;
    logic [1:0]         cover_by;
    logic [3:0]         cover_quads;
    logic [15:0]        cover_mask        [0:3];
    logic signed [40:0] cover_base        [0:3];
    logic               cover_pair;
    logic [3:0]         cover_pair_quads;
    logic [15:0]        cover_pair_mask   [0:3];
    logic signed [40:0] cover_pair_base   [0:3];
    logic [3:0]         cover_raise_sub;

    coverage #(
        .COVERAGE_WIDTH (COVERAGE_WIDTH)
    ) u_coverage (
        .clk                (clk),
        .reset_q            (reset_q),
        .scan_en            (scan_en),
        .scan_valid_q       (scan_valid_q),
        .scan_block_q       (scan_block_q),
        .scan_tile_q        (scan_tile_q),
        .scan_release_q     (scan_release_q),
        .scan_ctx_q         (scan_ctx_q),
        .scan_bx_q          (scan_bx_q),
        .scan_by_q          (scan_by_q),
        .scan_half_q        (scan_half_q),
        .scan_raising_q     (scan_raising_q),
        .scan_edge_q        (scan_edge_q),
        .scan_depth_q       (scan_depth_q),
        .scan_pair_q        (scan_pair_q),
        .scan_depth_pair_q  (scan_depth_pair_q),
        .scan_east_halves_q (scan_east_halves_q),
        .scan_edge_a_q      (scan_edge_a_q),
        .scan_edge_a3_q     (scan_edge_a3_q),
        .scan_edge_b_q      (scan_edge_b_q),
        .scan_edge_b3_q     (scan_edge_b3_q),
        .scan_row_offset_q  (scan_row_offset_q),
        .ctx_x_min          (ctx_x_min),
        .ctx_x_max          (ctx_x_max),
        .ctx_y_min          (ctx_y_min),
        .ctx_y_max          (ctx_y_max),
        .ctx_dzdx           (ctx_dzdx),
        .ctx_dzdy           (ctx_dzdy),
        .ctx_dzdsum         (ctx_dzdsum),
        .cover_valid        (cover_valid),
        .cover_block        (cover_block),
        .cover_tile         (cover_tile),
        .cover_release      (cover_release),
        .cover_ctx          (cover_ctx),
        .cover_bx           (cover_bx),
        .cover_by           (cover_by),
        .cover_quads        (cover_quads),
        .cover_mask         (cover_mask),
        .cover_base         (cover_base),
        .cover_pair         (cover_pair),
        .cover_pair_quads   (cover_pair_quads),
        .cover_pair_mask    (cover_pair_mask),
        .cover_pair_base    (cover_pair_base),
        .cover_raise_sub    (cover_raise_sub)
    );

    // ============================================================
    // Quad queue and depth interpolation
    // ============================================================

    logic [1:0]         queue_release_mask;
    logic               issue_allow;
    logic               issue_valid;
    logic               issue_tile;
    logic [5:0]         issue_quad;
    logic [15:0]        issue_coverage;
    logic               issue_ctx;
    logic signed [40:0] issue_base;
    logic signed [32:0] issue_dzdx;
    logic signed [32:0] issue_dzdy;
    logic signed [33:0] issue_dzdsum;
    logic signed [36:0] issue_sample_offset [0:3];
    logic [23:0]        issue_clear_depth;
    logic [15:0]        issue_tile_number;

    // An item is charged its entries before coverage has tested it, so a
    // thin triangle can hold the scanner back with few quads queued. Nine
    // entries at width 2 keep four items queued whenever the credit is
    // short of a pair, which covers the four cycles until the scanner's next
    // item reaches the depth test. Seven at width 4 are what the outline's
    // utilization leaves room for.
    localparam int QUEUE_ENTRIES = (COVERAGE_WIDTH == 2) ? 9 : 7;

    quad_queue #(
        .ENTRIES (QUEUE_ENTRIES)
    ) u_quad_queue (
        .clk                 (clk),
        .reset_q             (reset_q),
        .scan_en             (scan_en),
        .scan_valid_q        (scan_valid_q),
        .scan_block_q        (scan_block_q),
        .scan_tile_q         (scan_tile_q),
        .scan_pair_q         (scan_pair_q),
        .scan_allow          (scan_allow),
        .scan_allow_pair     (scan_allow_pair),
        .scan_take           (scan_take),
        .scan_take_pair      (scan_take_pair),
        .cover_valid         (cover_valid),
        .cover_block         (cover_block),
        .cover_tile          (cover_tile),
        .cover_release       (cover_release),
        .cover_ctx           (cover_ctx),
        .cover_bx            (cover_bx),
        .cover_by            (cover_by),
        .cover_quads         (cover_quads),
        .cover_mask          (cover_mask),
        .cover_base          (cover_base),
        .cover_pair          (cover_pair),
        .cover_pair_quads    (cover_pair_quads),
        .cover_pair_mask     (cover_pair_mask),
        .cover_pair_base     (cover_pair_base),
        .ctx_dzdx            (ctx_dzdx),
        .ctx_dzdy            (ctx_dzdy),
        .ctx_dzdsum          (ctx_dzdsum),
        .ctx_sample_offset   (ctx_sample_offset),
        .queue_release_mask  (queue_release_mask),
        .issue_allow         (issue_allow),
        .issue_valid         (issue_valid),
        .issue_tile          (issue_tile),
        .issue_quad          (issue_quad),
        .issue_coverage      (issue_coverage),
        .issue_ctx           (issue_ctx),
        .issue_base          (issue_base),
        .issue_dzdx          (issue_dzdx),
        .issue_dzdy          (issue_dzdy),
        .issue_dzdsum        (issue_dzdsum),
        .issue_sample_offset (issue_sample_offset),
        .issue_clear_depth   (issue_clear_depth),
        .issue_tile_number   (issue_tile_number)
    );

    assign release_mask = scan_release_mask | queue_release_mask;

    logic               d1_valid;
    logic               d1_tile;
    logic [5:0]         d1_quad;
    logic [15:0]        d1_coverage;
    logic [7:0]         d1_tag;
    logic [2:0]         d1_compare;
    logic               d1_write_enable;
    logic               d1_merge_enable;
    logic               d1_raising;
    logic [23:0]        d1_clear_depth;
    logic [15:0]        d1_tile_number;
    logic [23:0]        sample_depth      [0:15];

    depth_interp u_depth_interp (
        .clk                 (clk),
        .reset_q             (reset_q),
        .scan_en             (scan_en),
        .issue_valid         (issue_valid),
        .issue_tile          (issue_tile),
        .issue_quad          (issue_quad),
        .issue_coverage      (issue_coverage),
        .issue_ctx           (issue_ctx),
        .issue_base          (issue_base),
        .issue_dzdx          (issue_dzdx),
        .issue_dzdy          (issue_dzdy),
        .issue_dzdsum        (issue_dzdsum),
        .issue_sample_offset (issue_sample_offset),
        .issue_clear_depth   (issue_clear_depth),
        .issue_tile_number   (issue_tile_number),
        .ctx_tag             (ctx_tag),
        .ctx_compare         (ctx_compare),
        .ctx_write_enable    (ctx_write_enable),
        .ctx_merge_enable    (ctx_merge_enable),
        .ctx_raising         (ctx_raising),
        .d1_valid            (d1_valid),
        .d1_tile             (d1_tile),
        .d1_quad             (d1_quad),
        .d1_coverage         (d1_coverage),
        .d1_tag              (d1_tag),
        .d1_compare          (d1_compare),
        .d1_write_enable     (d1_write_enable),
        .d1_merge_enable     (d1_merge_enable),
        .d1_raising          (d1_raising),
        .d1_clear_depth      (d1_clear_depth),
        .d1_tile_number      (d1_tile_number),
        .sample_depth        (sample_depth)
    );

    // ============================================================
    // Depth test and depth buffer
    // ============================================================

    logic [1:0]            ram_read_enable;
    logic [5:0]            ram_read_addr;
    logic [1:0][2:0][63:0] ram_read_data;
    logic [1:0]            ram_write_enable;
    logic [5:0]            ram_write_addr;
    logic [1:0][2:0][63:0] ram_write_data;

    logic                  result_valid;
    logic                  result_marker;
    logic [5:0]            result_quad;
    logic [15:0]           result_coverage;
    logic [7:0]            result_tag;
    logic                  result_merge_enable;
    logic [15:0]           result_tile_number;
    logic [2:0]            buffer_count;

    logic                  update_valid;
    logic                  update_tile;
    logic [5:0]            update_quad;
    logic [1:0]            update_known;
    logic                  update_raising;
    logic                  update_epoch;
    logic [23:0]           update_depth      [0:15];
    logic [23:0]           update_clear_depth;
    logic                  epoch;

    depth_test u_depth_test (
        .clk                 (clk),
        .reset_q             (reset_q),
        .scan_en             (scan_en),
        .issue_valid         (issue_valid),
        .issue_tile          (issue_tile),
        .issue_quad          (issue_quad),
        .issue_coverage      (issue_coverage),
        .issue_allow         (issue_allow),
        .d1_valid            (d1_valid),
        .d1_tile             (d1_tile),
        .d1_quad             (d1_quad),
        .d1_coverage         (d1_coverage),
        .d1_tag              (d1_tag),
        .d1_compare          (d1_compare),
        .d1_write_enable     (d1_write_enable),
        .d1_merge_enable     (d1_merge_enable),
        .d1_raising          (d1_raising),
        .d1_clear_depth      (d1_clear_depth),
        .d1_tile_number      (d1_tile_number),
        .sample_depth        (sample_depth),
        .ram_read_enable     (ram_read_enable),
        .ram_read_addr       (ram_read_addr),
        .ram_read_data       (ram_read_data),
        .ram_write_enable    (ram_write_enable),
        .ram_write_addr      (ram_write_addr),
        .ram_write_data      (ram_write_data),
        .result_valid        (result_valid),
        .result_marker       (result_marker),
        .result_quad         (result_quad),
        .result_coverage     (result_coverage),
        .result_tag          (result_tag),
        .result_merge_enable (result_merge_enable),
        .result_tile_number  (result_tile_number),
        .buffer_count        (buffer_count),
        .update_valid        (update_valid),
        .update_tile         (update_tile),
        .update_quad         (update_quad),
        .update_known        (update_known),
        .update_raising      (update_raising),
        .update_epoch        (update_epoch),
        .update_depth        (update_depth),
        .update_clear_depth  (update_clear_depth),
        .epoch               (epoch)
    );

    // Row r holds samples 8r to 8r+7, column c holds byte c of each.
    depth_ram u_depth_ram_row0_col0 (
        .clk          (clk),
        .read_enable  (ram_read_enable[0]),
        .read_addr    (ram_read_addr),
        .read_data    (ram_read_data[0][0]),
        .write_enable (ram_write_enable[0]),
        .write_addr   (ram_write_addr),
        .write_data   (ram_write_data[0][0])
    );

    depth_ram u_depth_ram_row0_col1 (
        .clk          (clk),
        .read_enable  (ram_read_enable[0]),
        .read_addr    (ram_read_addr),
        .read_data    (ram_read_data[0][1]),
        .write_enable (ram_write_enable[0]),
        .write_addr   (ram_write_addr),
        .write_data   (ram_write_data[0][1])
    );

    depth_ram u_depth_ram_row0_col2 (
        .clk          (clk),
        .read_enable  (ram_read_enable[0]),
        .read_addr    (ram_read_addr),
        .read_data    (ram_read_data[0][2]),
        .write_enable (ram_write_enable[0]),
        .write_addr   (ram_write_addr),
        .write_data   (ram_write_data[0][2])
    );

    depth_ram u_depth_ram_row1_col0 (
        .clk          (clk),
        .read_enable  (ram_read_enable[1]),
        .read_addr    (ram_read_addr),
        .read_data    (ram_read_data[1][0]),
        .write_enable (ram_write_enable[1]),
        .write_addr   (ram_write_addr),
        .write_data   (ram_write_data[1][0])
    );

    depth_ram u_depth_ram_row1_col1 (
        .clk          (clk),
        .read_enable  (ram_read_enable[1]),
        .read_addr    (ram_read_addr),
        .read_data    (ram_read_data[1][1]),
        .write_enable (ram_write_enable[1]),
        .write_addr   (ram_write_addr),
        .write_data   (ram_write_data[1][1])
    );

    depth_ram u_depth_ram_row1_col2 (
        .clk          (clk),
        .read_enable  (ram_read_enable[1]),
        .read_addr    (ram_read_addr),
        .read_data    (ram_read_data[1][2]),
        .write_enable (ram_write_enable[1]),
        .write_addr   (ram_write_addr),
        .write_data   (ram_write_data[1][2])
    );

    // ============================================================
    // Farthest depths
    // ============================================================

    logic signed [5:0] scan_raise_delta;

    assign scan_raise_delta = $signed({1'b0, scan_raise_add}) - $signed({2'd0, cover_raise_sub});

    hiz u_hiz (
        .clk                (clk),
        .reset_q            (reset_q),
        .scan_en            (scan_en),
        .next_quad          (d1_quad),
        .update_valid       (update_valid),
        .update_tile        (update_tile),
        .update_quad        (update_quad),
        .update_known       (update_known),
        .update_raising     (update_raising),
        .update_epoch       (update_epoch),
        .update_depth       (update_depth),
        .update_clear_depth (update_clear_depth),
        .epoch              (epoch),
        .scan_raise_delta   (scan_raise_delta),
        .scan_tile_issue    (scan_tile_issue),
        .block_far_depth    (block_far_depth),
        .reject_allow       (reject_allow)
    );

    // ============================================================
    // Merge window and east port
    // ============================================================

    logic        window_valid;
    logic [63:0] window_data;
    logic        window_ready;

    merge_window u_merge_window (
        .clk                 (clk),
        .reset_q             (reset_q),
        .scan_en             (scan_en),
        .result_valid        (result_valid),
        .result_marker       (result_marker),
        .result_quad         (result_quad),
        .result_coverage     (result_coverage),
        .result_tag          (result_tag),
        .result_merge_enable (result_merge_enable),
        .result_tile_number  (result_tile_number),
        .buffer_count        (buffer_count),
        .window_valid        (window_valid),
        .window_data         (window_data),
        .window_ready        (window_ready)
    );

    quad_out u_quad_out (
        .clk           (clk),
        .rst_n         (rst_n),
        .reset_early_q (reset_early_q),
        .reset_q       (reset_q),
        .window_valid  (window_valid),
        .window_data   (window_data),
        .window_ready  (window_ready),
        .quad_valid    (quad_valid),
        .quad_data     (quad_data),
        .quad_ready    (quad_ready)
    );

    // ============================================================
    // Scan
    // ============================================================

    // The chains are stitched in the layout, so scan_in has no load here.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] unused_scan_in;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_scan_in = scan_in;
    assign scan_out       = 8'd0;

endmodule
