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

endmodule
