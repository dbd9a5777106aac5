// ============================================================
// milos_rast_group_checker.sv   half groups and counters at width 2
// ============================================================
//
// Bound into the design by the bind at the end of this file. It names
// signals inside the RTL, so it is compiled only by the Makefile's
// bench-width-2 and fault-half-groups targets and never by the sign-off's
// bench runs, whose file list (design.json) must also build on a netlist.
//
// At COVERAGE_WIDTH = 2 the scanner issues a half with up to two east
// neighbours, and the group takes the queue's pair entry exactly when it
// reaches the next block: when its first half is an east half and one more
// follows, or when it holds three halves. Every item in CV1 is checked
// against that rule. The raise and TILE counters must also be zero once the
// block has held nothing between the scanner and the queue for IDLE_CYCLES
// cycles, since every quad issued to D0 has then passed the farthest-depth
// update. A count left behind would keep block rejection off unseen.
//
// The queue must hold at least four items in every cycle in which the
// scanner holds an item and the credit is short of a pair. The depth test
// then has work for the four cycles that the scanner's next item needs to
// reach it, so the credit never lets the queue run dry.

module milos_rast_group_checker #(
    parameter int COVERAGE_WIDTH = 4
) (
    input logic       clk,
    input logic       reset_q,

    // scanner and CV1 item, block_scan.sv
    input logic       loaded_q,
    input logic       scan_allow_pair,
    input logic       scan_valid_q,
    input logic       scan_block_q,
    input logic       scan_half_q,
    input logic       scan_pair_q,
    input logic [1:0] scan_east_halves_q,

    // CV2 item and queue, coverage.sv and quad_queue.sv
    input logic       cover_valid,
    input logic [3:0] queue_count_q,

    // counters, hiz.sv
    input logic [6:0] raise_count_q,
    input logic [3:0] tile_count_q
);

    import milos_rast_bench_pkg::*;

    localparam int IDLE_CYCLES = 16;
    localparam int HELD_ITEMS  = 4;

    logic reaches_next;
    logic idle;

    assign reaches_next = scan_half_q ? (scan_east_halves_q != 2'd0) : (scan_east_halves_q == 2'd2);
    assign idle         = ~loaded_q & ~scan_valid_q & ~cover_valid & (queue_count_q == 4'd0);

    int items = 0;
    int idle_checks = 0;
    int idle_run = 0;
    int credit_holds = 0;

    always @(negedge clk) begin
        if (reset_q) begin
            idle_run = 0;
        end else begin
            if (COVERAGE_WIDTH == 2 && scan_valid_q && scan_block_q) begin
                items++;
                if (scan_pair_q != reaches_next)
                    bench_fail(bench_cycle,
                               $sformatf("half group: pair flag %0d for a group of %0d halves starting in the %s half of a block",
                                         scan_pair_q, 1 + int'(scan_east_halves_q), scan_half_q ? "east" : "west"));
            end
            if (COVERAGE_WIDTH == 2 && loaded_q && !scan_allow_pair) begin
                credit_holds++;
                if (queue_count_q < 4'(HELD_ITEMS))
                    bench_fail(bench_cycle,
                               $sformatf("credit short of a pair while the queue holds %0d items, fewer than %0d",
                                         queue_count_q, HELD_ITEMS));
            end
            idle_run = idle ? idle_run + 1 : 0;
            if (idle_run == IDLE_CYCLES) begin
                idle_checks++;
                if (raise_count_q != 7'd0 || tile_count_q != 4'd0)
                    bench_fail(bench_cycle,
                               $sformatf("idle block holds raise count %0d and TILE count %0d",
                                         raise_count_q, tile_count_q));
            end
        end
    end

    final
        $display("CHECK half_groups: %0d items checked, %0d idle counter checks, %0d credit holds checked",
                 items, idle_checks, credit_holds);

endmodule

bind milos_rast milos_rast_group_checker #(
    .COVERAGE_WIDTH (COVERAGE_WIDTH)
) u_group_checker (
    .clk                (clk),
    .reset_q            (reset_q),
    .loaded_q           (u_block_scan.loaded_q),
    .scan_allow_pair    (scan_allow_pair),
    .scan_valid_q       (scan_valid_q),
    .scan_block_q       (scan_block_q),
    .scan_half_q        (scan_half_q),
    .scan_pair_q        (scan_pair_q),
    .scan_east_halves_q (scan_east_halves_q),
    .cover_valid        (cover_valid),
    .queue_count_q      (u_quad_queue.count_q),
    .raise_count_q      (u_hiz.raise_count_q),
    .tile_count_q       (u_hiz.tile_count_q)
);
