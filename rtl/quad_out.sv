// ============================================================
// quad_out.sv   east port output skid buffer
// ============================================================

module quad_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reset_early_q,
    input  logic        reset_q,

    // from the merge window (slot 3)
    input  logic        window_valid,
    input  logic [63:0] window_data,
    output logic        window_ready,

    // east port
    output logic        quad_valid,
    output logic [63:0] quad_data,
    input  logic        quad_ready
);

endmodule
