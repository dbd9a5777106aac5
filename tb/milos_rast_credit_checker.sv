// ============================================================
// milos_rast_credit_checker.sv   queue credit in the latency run
// ============================================================
//
// Bound into the design by the bind at the end of this file. It names
// signals inside the RTL, so it is compiled only by the Makefile's
// latency-strict and fault-queue-credit targets and never by the sign-off's
// bench runs, whose file list (design.json) must also build on a netlist.
//
// A triangle sent into an idle block must never wait for queue space before
// its first covered block is issued: the items ahead of that block are empty
// and leave the credit in CV2, so at most four entries are committed when the
// scanner is ready. In every cycle of an isolated latency triangle (the
// environment sets latency_probe_triangle) the checker records the cycles in
// which the scanner's step is held by scan_allow (a block ready, or a row
// without survivors to pass), or a pair is ready but held by
// scan_allow_pair. When the first block or pair with a covered quad reaches
// CV2, any such cycle before its issue (two cycles earlier) is an error. Holds
// after that issue are left alone, because the queue may fill legitimately
// behind the first covered block.

module milos_rast_credit_checker (
    input logic       clk,
    input logic       reset_q,

    // scanner, block_scan.sv
    input logic       is_triangle,
    input logic       any_survivor,
    input logic [1:0] pick_bx,
    input logic [3:0] remaining,
    input logic       scan_allow,
    input logic       scan_allow_pair,

    // credit register, quad_queue.sv
    input logic [3:0] committed_q,

    // item in CV2
    input logic       cover_valid,
    input logic       cover_block,
    input logic       cover_pair,
    input logic [3:0] cover_quads,
    input logic [3:0] cover_pair_quads
);

    import milos_rast_bench_pkg::*;

    // a block or pair that the credit holds back, in the cycle now ending
    logic held_step;
    logic held_pair;
    logic covered_in_cv2;

    assign held_step      = is_triangle & ~scan_allow;
    assign held_pair      = is_triangle & scan_allow & any_survivor & (pick_bx != 2'd3)
                          & remaining[pick_bx + 2'd1] & ~scan_allow_pair;
    assign covered_in_cv2 = cover_valid & cover_block
                          & ((|cover_quads) | (cover_pair & (|cover_pair_quads)));

    int    watched = 0;
    int    judged = 0;
    int    failed = 0;
    int    window = -1;
    bit    done = 1;
    int    holds = 0;
    int    first_hold = -1;
    string first_kind = "";
    int    first_committed = 0;
    int    hold_cycle [$];

    // Sampled at the falling edge, where the cycle's values have settled and
    // bench_cycle already holds the number of the cycle in progress.
    always @(negedge clk) begin
        if (latency_probe_triangle != window) begin
            window     = latency_probe_triangle;
            done       = (window < 0);
            holds      = 0;
            first_hold = -1;
            hold_cycle.delete();
            if (window >= 0)
                watched++;
        end
        if (!done && !reset_q) begin
            if (held_step || held_pair) begin
                hold_cycle.push_back(bench_cycle);
                if (first_hold < 0) begin
                    first_hold      = bench_cycle;
                    first_committed = int'(committed_q);
                    first_kind      = held_pair ? "pair ready, held by scan_allow_pair"
                                    : any_survivor ? "block ready, held by scan_allow"
                                    : "row without survivors, held by scan_allow";
                end
            end
            if (covered_in_cv2) begin
                done = 1;
                judged++;
                // the covered item was issued two cycles ago (CV1, then CV2)
                holds = 0;
                foreach (hold_cycle[i])
                    if (hold_cycle[i] < bench_cycle - 2)
                        holds++;
                if (holds > 0) begin
                    failed++;
                    bench_fail(first_hold,
                               $sformatf("queue credit held the scanner (%s, committed count %0d) %0d time(s) ahead of the first covered block of triangle %0d, %s; that block was issued in cycle %0d",
                                         first_kind, first_committed, holds, window,
                                         latency_probe_label, bench_cycle - 2));
                end
            end
        end
    end

    final
        $display("CHECK queue_credit: %0d latency triangles watched, %0d reached a covered block, %0d held by the credit",
                 watched, judged, failed);

endmodule

bind milos_rast milos_rast_credit_checker u_credit_checker (
    .clk              (clk),
    .reset_q          (reset_q),
    .is_triangle      (u_block_scan.is_triangle),
    .any_survivor     (u_block_scan.any_survivor),
    .pick_bx          (u_block_scan.pick_bx),
    .remaining        (u_block_scan.remaining),
    .scan_allow       (scan_allow),
    .scan_allow_pair  (scan_allow_pair),
    .committed_q      (u_quad_queue.committed_q),
    .cover_valid      (cover_valid),
    .cover_block      (cover_block),
    .cover_pair       (cover_pair),
    .cover_quads      (cover_quads),
    .cover_pair_quads (cover_pair_quads)
);
