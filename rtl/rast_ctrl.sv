// ============================================================
// rast_ctrl.sv   reset pipeline and depth state registers
// ============================================================

module rast_ctrl (
    input  logic       clk,
    input  logic       rst_n,
    output logic       reset_early_q,
    output logic       reset_q,

    // STATE packet taken from the input register
    input  logic       state_load,
    input  logic [2:0] state_compare,
    input  logic       state_write_enable,
    input  logic       state_merge_enable,

    // current state, read when a triangle is set up
    output logic [2:0] compare_q,
    output logic       write_enable_q,
    output logic       merge_enable_q
);

    localparam logic [2:0] COMPARE_LESS = 3'd1;

    // ------------------------------------------------------------
    // Reset pipeline
    // ------------------------------------------------------------

    always_ff @(posedge clk) begin
        reset_early_q <= ~rst_n;
        reset_q       <= reset_early_q;
    end

    // ------------------------------------------------------------
    // State registers
    // ------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset_q) begin
            compare_q      <= COMPARE_LESS;
            write_enable_q <= 1'b1;
            merge_enable_q <= 1'b1;
        end else if (state_load) begin
            compare_q      <= state_compare;
            write_enable_q <= state_write_enable;
            merge_enable_q <= state_merge_enable;
        end
    end

endmodule
