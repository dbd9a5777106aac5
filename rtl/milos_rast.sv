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
    logic [191:0] head_data;
    logic [185:0] tri0_data;
    logic         setup_take;

    tri_in u_tri_in (
        .clk                (clk),
        .rst_n              (rst_n),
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

    // Setup, scan, coverage and the depth section are added unit by unit.
    assign setup_take = 1'b0;
    assign quad_valid = 1'b0;
    assign quad_data  = 64'd0;

    // chains are stitched in the layout
    assign scan_out = 8'd0;

endmodule
