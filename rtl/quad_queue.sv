// ============================================================
// quad_queue.sv   block queue ahead of the depth test
// ============================================================

module quad_queue #(
    parameter int ENTRIES = 6
) (
    input  logic               clk,
    input  logic               reset_q,
    input  logic               scan_en,

    // items in CV1 and CV2, for the scanner's credit
    input  logic               scan_valid_q,
    input  logic               scan_block_q,
    input  logic               scan_tile_q,
    input  logic               scan_pair_q,
    input  logic               scan_take,
    input  logic               scan_take_pair,
    output logic               scan_allow,
    output logic               scan_allow_pair,

    // item in CV2
    input  logic               cover_valid,
    input  logic               cover_block,
    input  logic               cover_tile,
    input  logic               cover_release,
    input  logic               cover_ctx,
    input  logic [1:0]         cover_bx,
    input  logic [1:0]         cover_by,
    input  logic [3:0]         cover_quads,
    input  logic [15:0]        cover_mask        [0:3],
    input  logic signed [40:0] cover_base        [0:3],
    input  logic               cover_pair,
    input  logic [3:0]         cover_pair_quads,
    input  logic [15:0]        cover_pair_mask   [0:3],
    input  logic signed [40:0] cover_pair_base   [0:3],

    // context registers
    input  logic signed [32:0] ctx_dzdx          [0:1],
    input  logic signed [32:0] ctx_dzdy          [0:1],
    input  logic signed [33:0] ctx_dzdsum        [0:1],
    input  logic signed [36:0] ctx_sample_offset [0:1][0:3],

    // contexts whose last item has left D0
    output logic [1:0]         queue_release_mask,

    // issue in D0
    input  logic               issue_allow,
    output logic               issue_valid,
    output logic               issue_tile,
    output logic [5:0]         issue_quad,
    output logic [15:0]        issue_coverage,
    output logic               issue_ctx,
    output logic signed [40:0] issue_base,
    output logic signed [32:0] issue_dzdx,
    output logic signed [32:0] issue_dzdy,
    output logic signed [33:0] issue_dzdsum,
    output logic signed [36:0] issue_sample_offset [0:3],
    output logic [23:0]        issue_clear_depth,
    output logic [15:0]        issue_tile_number
);

    // ============================================================
    // Entries
    // ============================================================

    // Entry 0 is always the head, so D0 reads it without a pointer mux. An
    // entry holds the block origin depth, from which the head registers
    // form each quad's base. A TILE holds its tile number and clear depth
    // in the origin field.
    logic [3:0]         count_q;
    logic               entry_tile_q    [0:ENTRIES-1];
    logic               entry_ctx_q     [0:ENTRIES-1];
    logic [1:0]         entry_bx_q      [0:ENTRIES-1];
    logic [1:0]         entry_by_q      [0:ENTRIES-1];
    logic [3:0]         entry_quads_q   [0:ENTRIES-1];
    logic [15:0]        entry_mask_q    [0:ENTRIES-1][0:3];
    logic signed [39:0] entry_origin_q  [0:ENTRIES-1];
    logic [1:0]         entry_release_q [0:ENTRIES-1];

    // ============================================================
    // Head quad
    // ============================================================

    logic       head_valid;
    logic [1:0] pick;
    logic [3:0] pick_mask;
    logic [3:0] head_left;
    logic       head_last;
    logic       pop;

    assign head_valid = (count_q != 4'd0);
    assign pick       = entry_quads_q[0][0] ? 2'd0 : entry_quads_q[0][1] ? 2'd1 : entry_quads_q[0][2] ? 2'd2 : 2'd3;
    assign pick_mask  = 4'b0001 << pick;
    assign head_left  = entry_quads_q[0] & ~pick_mask;
    assign head_last  = entry_tile_q[0] | (head_left == 4'd0);
    assign pop        = issue_valid & head_last;

    assign issue_valid       = head_valid & issue_allow;
    assign issue_tile        = entry_tile_q[0];
    assign issue_quad        = {entry_by_q[0], pick[0], entry_bx_q[0], pick[1]};
    assign issue_coverage    = entry_mask_q[0][pick];
    assign issue_ctx         = entry_ctx_q[0];
    assign issue_clear_depth = entry_origin_q[0][23:0];
    assign issue_tile_number = entry_origin_q[0][39:24];

    // ============================================================
    // Write and release
    // ============================================================

    // A pair whose west block is empty is queued as its east block alone.
    // Both blocks are written to the first two free entries whenever a pair
    // arrives, and only the count depends on their coverage, which keeps the
    // sign tests off the enables of the entries.
    logic               east_only;
    logic               west_any;
    logic [1:0]         first_bx;
    logic [3:0]         first_quads;
    logic [15:0]        first_mask [0:3];
    logic signed [40:0] first_base [0:3];
    logic               write;
    logic               write_pair;
    logic               release_only;
    logic [3:0]         kept;
    logic [3:0]         count_next;
    logic [1:0]         cover_release_mask;

    assign west_any    = |cover_quads;
    assign east_only   = cover_pair & ~west_any;
    assign first_bx    = east_only ? cover_bx + 2'd1 : cover_bx;
    assign first_quads = east_only ? cover_pair_quads : cover_quads;

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            first_mask[q] = east_only ? cover_pair_mask[q] : cover_mask[q];
            first_base[q] = east_only ? cover_pair_base[q] : cover_base[q];
        end
    end

    assign write              = cover_valid & (cover_tile | (cover_block & (|first_quads)));
    assign write_pair         = cover_valid & cover_pair & west_any & (|cover_pair_quads);
    assign release_only       = cover_valid & cover_release & ~write;
    assign kept               = count_q - {3'd0, pop};
    assign count_next         = kept + {3'd0, write} + {3'd0, write_pair};
    assign cover_release_mask = {cover_ctx, ~cover_ctx};

    // A context whose last item carries no quad is released with the
    // youngest queued item, or at once when nothing is left queued.
    assign queue_release_mask = (pop ? entry_release_q[0] : 2'b00) | ((release_only && kept == 4'd0) ? cover_release_mask : 2'b00);

    always_ff @(posedge clk) begin
        if (reset_q) begin
            count_q <= 4'd0;
        end else begin
            count_q <= count_next;
        end
    end

    // Entry selects are compared with the count and then chosen by the pop,
    // so that the late pop passes one mux only.
    logic [ENTRIES-1:0] first_here;
    logic [ENTRIES-1:0] second_here;
    logic [ENTRIES-1:0] release_here;

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            first_here[e]   = cover_valid & (pop ? (count_q == 4'(e + 1)) : (count_q == 4'(e)));
            second_here[e]  = cover_valid & cover_pair & (pop ? (count_q == 4'(e)) : (count_q + 4'd1 == 4'(e)));
            release_here[e] = release_only & (pop ? (count_q == 4'(e + 2)) : (count_q == 4'(e + 1)));
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (first_here[e]) begin
                entry_tile_q[e]    <= cover_tile;
                entry_ctx_q[e]     <= cover_ctx;
                entry_bx_q[e]      <= first_bx;
                entry_by_q[e]      <= cover_by;
                entry_quads_q[e]   <= cover_tile ? 4'd0 : first_quads;
                for (int q = 0; q < 4; q++) begin
                    entry_mask_q[e][q] <= cover_tile ? 16'd0 : first_mask[q];
                end
                entry_origin_q[e]  <= first_base[0][39:0];
                entry_release_q[e] <= (cover_release && !write_pair) ? cover_release_mask : 2'b00;
            end else if (second_here[e]) begin
                entry_tile_q[e]    <= 1'b0;
                entry_ctx_q[e]     <= cover_ctx;
                entry_bx_q[e]      <= cover_bx + 2'd1;
                entry_by_q[e]      <= cover_by;
                entry_quads_q[e]   <= cover_pair_quads;
                entry_mask_q[e]    <= cover_pair_mask;
                entry_origin_q[e]  <= cover_pair_base[0][39:0];
                entry_release_q[e] <= cover_release ? cover_release_mask : 2'b00;
            end else if (pop) begin
                if (e < ENTRIES - 1) begin
                    entry_tile_q[e]    <= entry_tile_q[e + 1];
                    entry_ctx_q[e]     <= entry_ctx_q[e + 1];
                    entry_bx_q[e]      <= entry_bx_q[e + 1];
                    entry_by_q[e]      <= entry_by_q[e + 1];
                    entry_quads_q[e]   <= entry_quads_q[e + 1];
                    entry_mask_q[e]    <= entry_mask_q[e + 1];
                    entry_origin_q[e]  <= entry_origin_q[e + 1];
                    entry_release_q[e] <= entry_release_q[e + 1] | (release_here[e] ? cover_release_mask : 2'b00);
                end
            end else begin
                if (e == 0 && issue_valid) begin
                    entry_quads_q[e] <= head_left;
                end
                if (release_here[e]) begin
                    entry_release_q[e] <= entry_release_q[e] | cover_release_mask;
                end
            end
        end
    end

    // ============================================================
    // Head registers
    // ============================================================

    // D0 reads the base of the quad that it issues and the depth terms of
    // its context from registers, which take them in the cycle before: from
    // the item in CV2 when it becomes the head, from entry 1 at a pop, and
    // from the head itself for its next quad. The context of a queued item
    // is not written again before the item has left D0.
    logic               load_cover;
    logic               load_next;
    logic               base_load;
    logic               terms_load;
    logic               terms_ctx;
    logic [1:0]         cover_pick;
    logic [1:0]         next_pick;
    logic [1:0]         left_pick;
    logic [1:0]         step_slot;
    logic signed [39:0] step_origin;
    logic signed [32:0] step_dzdx;
    logic signed [32:0] step_dzdy;
    logic signed [33:0] step_dzdsum;
    logic signed [37:0] quad_step;
    logic signed [40:0] next_base;

    logic signed [40:0] head_base_q;
    logic signed [32:0] head_dzdx_q;
    logic signed [32:0] head_dzdy_q;
    logic signed [33:0] head_dzdsum_q;
    logic signed [36:0] head_offset_q [0:3];
    logic               base_clk;
    logic               terms_clk;

    assign load_cover = first_here[0];
    assign load_next  = pop & ~load_cover;
    assign base_load  = load_cover | issue_valid;
    assign terms_load = load_cover | load_next;
    assign terms_ctx  = load_cover ? cover_ctx : entry_ctx_q[1];

    assign cover_pick = first_quads[0] ? 2'd0 : first_quads[1] ? 2'd1 : first_quads[2] ? 2'd2 : 2'd3;
    assign next_pick  = entry_quads_q[1][0] ? 2'd0 : entry_quads_q[1][1] ? 2'd1 : entry_quads_q[1][2] ? 2'd2 : 2'd3;
    assign left_pick  = head_left[1] ? 2'd1 : head_left[2] ? 2'd2 : 2'd3;

    // quad slot q = 2 * column + row, two pixels per quad column and row
    assign step_origin = load_next ? entry_origin_q[1] : entry_origin_q[0];
    assign step_dzdx   = load_next ? ctx_dzdx[entry_ctx_q[1]] : head_dzdx_q;
    assign step_dzdy   = load_next ? ctx_dzdy[entry_ctx_q[1]] : head_dzdy_q;
    assign step_dzdsum = load_next ? ctx_dzdsum[entry_ctx_q[1]] : head_dzdsum_q;
    assign step_slot   = load_next ? next_pick : left_pick;

    always_comb begin
        case (step_slot)
            2'd0:    quad_step = '0;
            2'd1:    quad_step = 38'(step_dzdy) <<< 4;
            2'd2:    quad_step = 38'(step_dzdx) <<< 4;
            default: quad_step = 38'(step_dzdsum) <<< 4;
        endcase
    end

    assign next_base = load_cover ? first_base[cover_pick] : 41'(step_origin) + 41'(quad_step);

    clock_gate u_base_gate (
        .clk         (clk),
        .enable      (base_load),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
    );

    clock_gate u_terms_gate (
        .clk         (clk),
        .enable      (terms_load),
        .test_enable (scan_en),
        .gated_clk   (terms_clk)
    );

    always_ff @(posedge base_clk) begin
        head_base_q <= next_base;
    end

    always_ff @(posedge terms_clk) begin
        head_dzdx_q   <= ctx_dzdx[terms_ctx];
        head_dzdy_q   <= ctx_dzdy[terms_ctx];
        head_dzdsum_q <= ctx_dzdsum[terms_ctx];
        head_offset_q <= ctx_sample_offset[terms_ctx];
    end

    assign issue_base          = head_base_q;
    assign issue_dzdx          = head_dzdx_q;
    assign issue_dzdy          = head_dzdy_q;
    assign issue_dzdsum        = head_dzdsum_q;
    assign issue_sample_offset = head_offset_q;

    // ============================================================
    // Scanner credit
    // ============================================================

    // Every item in CV1 or CV2 may still take an entry, and a pair two.
    // The sum is registered from the next cycle's count and items, which
    // takes the queue's pop and the scanner's own issue off the credit path.
    logic [3:0] flight_next;
    logic [3:0] committed_q;

    assign flight_next = (scan_take ? 4'd1 + {3'd0, scan_take_pair} : 4'd0)
                       + ((scan_valid_q & (scan_block_q | scan_tile_q)) ? 4'd1 + {3'd0, scan_pair_q} : 4'd0);

    always_ff @(posedge clk) begin
        if (reset_q) begin
            committed_q <= 4'd0;
        end else begin
            committed_q <= count_next + flight_next;
        end
    end

    assign scan_allow      = committed_q < 4'(ENTRIES);
    assign scan_allow_pair = committed_q < 4'(ENTRIES - 1);

endmodule
