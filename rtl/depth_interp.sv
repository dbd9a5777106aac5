// ============================================================
// depth_interp.sv   sample depth interpolation in D0
// ============================================================

module depth_interp (
    input  logic               clk,
    input  logic               reset_q,
    input  logic               scan_en,

    // issue in D0
    input  logic               issue_valid,
    input  logic               issue_tile,
    input  logic [5:0]         issue_quad,
    input  logic [15:0]        issue_coverage,
    input  logic               issue_ctx,
    input  logic signed [40:0] issue_base,
    input  logic signed [32:0] issue_dzdx,
    input  logic signed [32:0] issue_dzdy,
    input  logic signed [33:0] issue_dzdsum,
    input  logic signed [36:0] issue_sample_offset [0:3],
    input  logic [23:0]        issue_clear_depth,
    input  logic [15:0]        issue_tile_number,

    // context registers
    input  logic [7:0]         ctx_tag           [0:1],
    input  logic [2:0]         ctx_compare       [0:1],
    input  logic               ctx_write_enable  [0:1],
    input  logic               ctx_merge_enable  [0:1],
    input  logic               ctx_raising       [0:1],

    // D1 stage registers
    output logic               d1_valid,
    output logic               d1_tile,
    output logic [5:0]         d1_quad,
    output logic [15:0]        d1_coverage,
    output logic [7:0]         d1_tag,
    output logic [2:0]         d1_compare,
    output logic               d1_write_enable,
    output logic               d1_merge_enable,
    output logic               d1_raising,
    output logic [23:0]        d1_clear_depth,
    output logic [15:0]        d1_tile_number,
    output logic [23:0]        sample_depth      [0:15]
);

    // ============================================================
    // Interpolation
    // ============================================================

    // Sample 4p + s is the quad base, the step to pixel p and the offset of
    // sample s, all held in the queue's head registers. The quad base holds
    // the rounding half, so the depth is the sum shifted right by 11 and
    // clamped. The sum stays below 2^40 in magnitude.

    logic signed [40:0] pixel_step [0:3];
    logic [23:0]        depth      [0:15];

    assign pixel_step[0] = '0;
    assign pixel_step[1] = 41'(issue_dzdx) <<< 3;
    assign pixel_step[2] = 41'(issue_dzdy) <<< 3;
    assign pixel_step[3] = 41'(issue_dzdsum) <<< 3;

    for (genvar t = 0; t < 16; t++) begin : g_sample
        logic signed [40:0] numerator;
        logic signed [29:0] rounded;

        assign numerator = issue_base + pixel_step[t / 4] + 41'(issue_sample_offset[t % 4]);
        assign rounded   = 30'(numerator >>> 11);

        always_comb begin
            if (rounded[29]) begin
                depth[t] = 24'd0;
            end else if (rounded[28:24] != 5'd0) begin
                depth[t] = 24'hFFFFFF;
            end else begin
                depth[t] = rounded[23:0];
            end
        end
    end

    // ============================================================
    // D1 registers
    // ============================================================

    logic        depth_clk;
    logic [23:0] sample_depth_q [0:15];

    clock_gate u_depth_gate (
        .clk         (clk),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gated_clk   (depth_clk)
    );

    always_ff @(posedge clk) begin
        if (reset_q) begin
            d1_valid <= 1'b0;
        end else begin
            d1_valid <= issue_valid;
        end
    end

    always_ff @(posedge depth_clk) begin
        sample_depth_q  <= depth;
        d1_tile         <= issue_tile;
        d1_quad         <= issue_quad;
        d1_coverage     <= issue_coverage;
        d1_tag          <= ctx_tag[issue_ctx];
        d1_compare      <= ctx_compare[issue_ctx];
        d1_write_enable <= ctx_write_enable[issue_ctx];
        d1_merge_enable <= ctx_merge_enable[issue_ctx];
        d1_raising      <= ctx_raising[issue_ctx];
        d1_clear_depth  <= issue_clear_depth;
        d1_tile_number  <= issue_tile_number;
    end

    assign sample_depth = sample_depth_q;

endmodule
