// ============================================================
// depth_test.sv   per-sample depth compare and forwarding
// ============================================================

module depth_test (
    input  logic                  clk,
    input  logic                  reset_q,
    input  logic                  scan_en,

    // issue in D0
    input  logic                  issue_valid,
    input  logic                  issue_tile,
    input  logic [5:0]            issue_quad,
    input  logic [15:0]           issue_coverage,
    output logic                  issue_allow,

    // D1 stage registers of the depth interpolator
    input  logic                  d1_valid,
    input  logic                  d1_tile,
    input  logic [5:0]            d1_quad,
    input  logic [15:0]           d1_coverage,
    input  logic [7:0]            d1_tag,
    input  logic [2:0]            d1_compare,
    input  logic                  d1_write_enable,
    input  logic                  d1_merge_enable,
    input  logic                  d1_raising,
    input  logic [23:0]           d1_clear_depth,
    input  logic [15:0]           d1_tile_number,
    input  logic [23:0]           sample_depth [0:15],

    // depth macros, [row][column]
    output logic [1:0]            ram_read_enable,
    output logic [5:0]            ram_read_addr,
    input  logic [1:0][2:0][63:0] ram_read_data,
    output logic [1:0]            ram_write_enable,
    output logic [5:0]            ram_write_addr,
    output logic [1:0][2:0][63:0] ram_write_data,

    // result in W to the merge window
    output logic                  result_valid,
    output logic                  result_marker,
    output logic [5:0]            result_quad,
    output logic [15:0]           result_coverage,
    output logic [7:0]            result_tag,
    output logic                  result_merge_enable,
    output logic [15:0]           result_tile_number,
    input  logic [2:0]            buffer_count,

    // item in W to the farthest-depth update
    output logic                  update_valid,
    output logic                  update_tile,
    output logic [5:0]            update_quad,
    output logic [1:0]            update_known,
    output logic                  update_raising,
    output logic                  update_epoch,
    output logic [23:0]           update_depth [0:15],
    output logic [23:0]           update_clear_depth,
    output logic                  epoch
);

endmodule
