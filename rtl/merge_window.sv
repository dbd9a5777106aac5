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

    localparam int SLOTS   = 4;
    localparam int ENTRIES = 4;

    // ------------------------------------------------------------
    // Post-depth buffer
    // ------------------------------------------------------------

    // Entry 0 is always the oldest, so the candidate needs no read mux.
    // Markers keep their tile number in the coverage field.
    logic [2:0]  entry_count_q;
    logic        entry_marker_q       [ENTRIES];
    logic [5:0]  entry_quad_q         [ENTRIES];
    logic [15:0] entry_coverage_q     [ENTRIES];
    logic [7:0]  entry_tag_q          [ENTRIES];
    logic        entry_merge_enable_q [ENTRIES];

    logic        buffer_empty;
    logic        advance;
    logic        pop;
    logic        push;
    logic [2:0]  push_index;
    logic [15:0] result_payload;

    assign advance        = window_ready;
    assign buffer_empty   = (entry_count_q == 3'd0);
    assign pop            = advance & ~buffer_empty;
    assign push           = result_valid & ~(advance & buffer_empty);
    assign push_index     = pop ? entry_count_q - 3'd1 : entry_count_q;
    assign result_payload = result_marker ? result_tile_number : result_coverage;
    assign buffer_count   = entry_count_q;

    always_ff @(posedge clk) begin
        if (reset_q) begin
            entry_count_q <= 3'd0;
        end else begin
            entry_count_q <= entry_count_q + {2'd0, push} - {2'd0, pop};
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (push && push_index == 3'(i)) begin
                entry_marker_q[i]       <= result_marker;
                entry_quad_q[i]         <= result_quad;
                entry_coverage_q[i]     <= result_payload;
                entry_tag_q[i]          <= result_tag;
                entry_merge_enable_q[i] <= result_merge_enable;
            end else if (pop && i < ENTRIES - 1) begin
                entry_marker_q[i]       <= entry_marker_q[(i + 1) % ENTRIES];
                entry_quad_q[i]         <= entry_quad_q[(i + 1) % ENTRIES];
                entry_coverage_q[i]     <= entry_coverage_q[(i + 1) % ENTRIES];
                entry_tag_q[i]          <= entry_tag_q[(i + 1) % ENTRIES];
                entry_merge_enable_q[i] <= entry_merge_enable_q[(i + 1) % ENTRIES];
            end
        end
    end

    // ------------------------------------------------------------
    // Candidate
    // ------------------------------------------------------------

    logic        candidate_valid;
    logic        candidate_marker;
    logic [5:0]  candidate_quad;
    logic [15:0] candidate_coverage;
    logic [7:0]  candidate_tag;
    logic        candidate_merge_enable;
    logic [3:0]  candidate_pixels;

    always_comb begin
        if (buffer_empty) begin
            candidate_valid        = result_valid;
            candidate_marker       = result_marker;
            candidate_quad         = result_quad;
            candidate_coverage     = result_payload;
            candidate_tag          = result_tag;
            candidate_merge_enable = result_merge_enable;
        end else begin
            candidate_valid        = 1'b1;
            candidate_marker       = entry_marker_q[0];
            candidate_quad         = entry_quad_q[0];
            candidate_coverage     = entry_coverage_q[0];
            candidate_tag          = entry_tag_q[0];
            candidate_merge_enable = entry_merge_enable_q[0];
        end
    end

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            candidate_pixels[p] = |candidate_coverage[4*p +: 4];
        end
    end

    // ------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------

    logic        slot_valid_q        [SLOTS];
    logic        slot_marker_q       [SLOTS];
    logic [5:0]  slot_quad_q         [SLOTS];
    logic [15:0] slot_coverage_q     [SLOTS];
    logic [7:0]  slot_tag_q          [SLOTS][4];
    logic        slot_merge_enable_q [SLOTS];

    // ------------------------------------------------------------
    // Merge decision
    // ------------------------------------------------------------

    logic [SLOTS-1:0] same_quad;
    logic [SLOTS-1:0] pixel_overlap;
    logic [SLOTS-1:0] marker_held;
    logic [SLOTS-1:0] blocked_below;
    logic [SLOTS-1:0] eligible;
    logic [SLOTS-1:0] merge_target;
    logic             merged;

    always_comb begin
        for (int k = 0; k < SLOTS; k++) begin
            logic [3:0] slot_pixels;
            for (int p = 0; p < 4; p++) begin
                slot_pixels[p] = |slot_coverage_q[k][4*p +: 4];
            end
            same_quad[k]     = slot_valid_q[k] & ~slot_marker_q[k] & (slot_quad_q[k] == candidate_quad);
            pixel_overlap[k] = |(slot_pixels & candidate_pixels);
            marker_held[k]   = slot_valid_q[k] & slot_marker_q[k];
        end
    end

    // A younger marker or a younger overlapping quad at the same position
    // closes every older slot.
    always_comb begin
        logic closed;
        closed = 1'b0;
        for (int k = 0; k < SLOTS; k++) begin
            blocked_below[k] = closed;
            closed = closed | marker_held[k] | (same_quad[k] & pixel_overlap[k]);
        end
    end

    always_comb begin
        for (int k = 0; k < SLOTS; k++) begin
            eligible[k] = candidate_valid & ~candidate_marker & candidate_merge_enable & same_quad[k] & slot_merge_enable_q[k] & ~pixel_overlap[k] & ~blocked_below[k];
        end
    end

    // oldest eligible slot
    always_comb begin
        merge_target = '0;
        for (int k = 0; k < SLOTS; k++) begin
            if (eligible[k]) begin
                merge_target = '0;
                merge_target[k] = 1'b1;
            end
        end
    end

    assign merged = |eligible;

    // ------------------------------------------------------------
    // Slot contents after a merge
    // ------------------------------------------------------------

    logic [15:0] merged_coverage [SLOTS];
    logic [7:0]  merged_tag      [SLOTS][4];

    always_comb begin
        for (int k = 0; k < SLOTS; k++) begin
            if (merge_target[k]) begin
                merged_coverage[k] = slot_coverage_q[k] | candidate_coverage;
            end else begin
                merged_coverage[k] = slot_coverage_q[k];
            end
            for (int p = 0; p < 4; p++) begin
                if (merge_target[k] && candidate_pixels[p]) begin
                    merged_tag[k][p] = candidate_tag;
                end else begin
                    merged_tag[k][p] = slot_tag_q[k][p];
                end
            end
        end
    end

    // ------------------------------------------------------------
    // Slot registers
    // ------------------------------------------------------------

    logic        enter_valid;
    logic [SLOTS-1:0] slot_load;
    logic [SLOTS-1:0] slot_clk;

    assign enter_valid = candidate_valid & ~merged;

    always_ff @(posedge clk) begin
        if (reset_q) begin
            for (int k = 0; k < SLOTS; k++) begin
                slot_valid_q[k] <= 1'b0;
            end
        end else if (advance) begin
            slot_valid_q[0] <= enter_valid;
            for (int k = 1; k < SLOTS; k++) begin
                slot_valid_q[k] <= slot_valid_q[k-1];
            end
        end
    end

    assign slot_load[0] = advance & enter_valid;
    for (genvar k = 1; k < SLOTS; k++) begin : g_slot_load
        assign slot_load[k] = advance & slot_valid_q[k-1];
    end

    for (genvar k = 0; k < SLOTS; k++) begin : g_slot_gate
        clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (slot_load[k]),
            .test_enable (scan_en),
            .gated_clk   (slot_clk[k])
        );
    end

    // slot 0 takes the candidate, older slots the next younger one
    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
        logic        marker_q;
        logic [5:0]  quad_q;
        logic [15:0] coverage_q;
        logic        merge_enable_q;
        logic [7:0]  tag_q [4];

        if (k == 0) begin : g_enter
            always_ff @(posedge slot_clk[k]) begin
                marker_q       <= candidate_marker;
                quad_q         <= candidate_quad;
                coverage_q     <= candidate_coverage;
                merge_enable_q <= candidate_merge_enable;
                for (int p = 0; p < 4; p++) begin
                    tag_q[p] <= (candidate_pixels[p] & ~candidate_marker) ? candidate_tag : 8'd0;
                end
            end
        end else begin : g_shift
            always_ff @(posedge slot_clk[k]) begin
                marker_q       <= slot_marker_q[k-1];
                quad_q         <= slot_quad_q[k-1];
                coverage_q     <= merged_coverage[k-1];
                merge_enable_q <= slot_merge_enable_q[k-1];
                for (int p = 0; p < 4; p++) begin
                    tag_q[p] <= merged_tag[k-1][p];
                end
            end
        end

        assign slot_marker_q[k]       = marker_q;
        assign slot_quad_q[k]         = quad_q;
        assign slot_coverage_q[k]     = coverage_q;
        assign slot_merge_enable_q[k] = merge_enable_q;
        assign slot_tag_q[k]          = tag_q;
    end

    // ------------------------------------------------------------
    // Slot 3 word
    // ------------------------------------------------------------

    assign window_valid = slot_valid_q[SLOTS-1];

    always_comb begin
        if (slot_marker_q[SLOTS-1]) begin
            window_data = {1'b1, 47'd0, slot_coverage_q[SLOTS-1]};
        end else begin
            window_data = {1'b0,
                           9'd0,
                           merged_tag[SLOTS-1][3],
                           merged_tag[SLOTS-1][2],
                           merged_tag[SLOTS-1][1],
                           merged_tag[SLOTS-1][0],
                           merged_coverage[SLOTS-1],
                           slot_quad_q[SLOTS-1]};
        end
    end

endmodule
