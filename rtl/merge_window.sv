// ============================================================
// merge_window.sv   post-depth buffer and quad merge slots
// ============================================================

module merge_window (
    input  logic        clk,
    input  logic        reset_q,
    input  logic        scan_en,

    // depth test result in W
    input  logic        result_valid,
    input  logic        result_marker,
    input  logic [5:0]  result_quad,
    input  logic [15:0] result_coverage,
    input  logic [7:0]  result_tag,
    input  logic        result_merge_enable,
    input  logic [15:0] result_tile_number,

    // occupancy of the post-depth buffer, for issue_allow
    output logic [2:0]  buffer_count,

    // slot 3 to the output buffer
    output logic        window_valid,
    output logic [63:0] window_data,
    input  logic        window_ready
);

endmodule
