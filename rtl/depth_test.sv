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

    // ============================================================
    // Clear bits, clear depth and epoch
    // ============================================================

    logic [1:0]  clear_bit_q [0:63];
    logic [23:0] clear_depth_q;
    logic        epoch_q;

    // ============================================================
    // W stage and forwarding registers
    // ============================================================

    logic        write_valid_q;
    logic        write_update_q;
    logic        write_tile_q;
    logic [5:0]  write_quad_q;
    logic [1:0]  write_known_q;
    logic        write_epoch_q;
    logic [15:0] write_pass_q;
    logic [7:0]  write_tag_q;
    logic        write_merge_enable_q;
    logic        write_raising_q;
    logic [15:0] write_tile_number_q;
    logic [23:0] write_depth_q [0:15];

    logic [23:0] forward_depth_q [0:15];

    logic [1:0]  row_write;
    logic        write_current;

    // ============================================================
    // D0: macro reads
    // ============================================================

    logic [1:0] issue_row_covered;

    always_comb begin
        for (int r = 0; r < 2; r++) begin
            issue_row_covered[r] = |issue_coverage[8*r +: 8];
            ram_read_enable[r]   = issue_valid & ~issue_tile & issue_row_covered[r] & ~clear_bit_q[issue_quad][r];
        end
    end

    assign ram_read_addr = issue_quad;

    // ============================================================
    // D0: source of each macro row in D1
    // ============================================================

    // The source is chosen here and registered once per byte column, so that
    // D1 selects from flops in each channel and only the macro data is late.
    // The word in W serves every row that its quad covered, because a
    // covered row that it did not write holds the depth it read, which is
    // what the younger quad would read otherwise. A TILE now in D1 toggles
    // the epoch and sets every clear bit at the end of this cycle, and a
    // bit that the write now in W clears at that edge is still seen set,
    // but that write is then the forwarding source.
    logic       d1_tile_valid;
    logic       d1_quad_valid;
    logic [1:0] d1_row_covered;
    logic       same_as_d1;
    logic       same_as_write;
    logic [3:0] next_source [0:1];
    logic [3:0] source_q    [0:1][0:2];

    assign d1_tile_valid = d1_valid & d1_tile;
    assign d1_quad_valid = d1_valid & ~d1_tile;
    assign same_as_d1    = d1_quad_valid & (d1_quad == issue_quad);
    assign same_as_write = (write_quad_q == issue_quad) & (write_epoch_q == (epoch_q ^ d1_tile_valid));

    // source bits: macro, clear, forward, write
    always_comb begin
        for (int r = 0; r < 2; r++) begin
            logic take_write;
            logic take_forward;
            logic cleared;
            d1_row_covered[r] = |d1_coverage[8*r +: 8];
            take_write        = same_as_d1 & d1_row_covered[r];
            take_forward      = ~take_write & same_as_write & row_write[r] & write_current;
            cleared           = d1_tile_valid | clear_bit_q[issue_quad][r];
            next_source[r]    = {~take_write & ~take_forward & ~cleared, ~take_write & ~take_forward & cleared, take_forward, take_write};
        end
    end

    always_ff @(posedge clk) begin
        for (int r = 0; r < 2; r++) begin
            for (int c = 0; c < 3; c++) begin
                source_q[r][c] <= next_source[r];
            end
        end
    end

    // ============================================================
    // D1: compare and new word
    // ============================================================

    logic [23:0] stored_depth [0:15];
    logic [23:0] macro_depth  [0:15];
    logic [23:0] new_depth    [0:15];
    logic [15:0] sample_pass;

    always_comb begin
        for (int s = 0; s < 16; s++) begin
            for (int c = 0; c < 3; c++) begin
                macro_depth[s][8*c +: 8] = ram_read_data[s/8][c][8*(s%8) +: 8];
            end
        end
    end

    always_comb begin
        for (int s = 0; s < 16; s++) begin
            for (int c = 0; c < 3; c++) begin
                logic [3:0] source;
                source = source_q[s/8][c];
                stored_depth[s][8*c +: 8] = ({8{source[0]}} & write_depth_q[s][8*c +: 8])
                                          | ({8{source[1]}} & forward_depth_q[s][8*c +: 8])
                                          | ({8{source[2]}} & clear_depth_q[8*c +: 8])
                                          | ({8{source[3]}} & macro_depth[s][8*c +: 8]);
            end
        end
    end

    // compare code bits select less, equal and greater
    always_comb begin
        for (int s = 0; s < 16; s++) begin
            logic less;
            logic equal;
            less  = sample_depth[s] < stored_depth[s];
            equal = sample_depth[s] == stored_depth[s];
            sample_pass[s] = d1_coverage[s] & ((less & d1_compare[0]) | (equal & d1_compare[1]) | (~less & ~equal & d1_compare[2]));
            new_depth[s]   = (sample_pass[s] & d1_write_enable) ? sample_depth[s] : stored_depth[s];
        end
    end

    // ============================================================
    // W stage registers
    // ============================================================

    always_ff @(posedge clk) begin
        if (reset_q) begin
            write_valid_q  <= 1'b0;
            write_update_q <= 1'b0;
        end else begin
            write_valid_q  <= d1_valid;
            write_update_q <= d1_quad_valid & d1_write_enable;
        end
    end

    always_ff @(posedge clk) begin
        write_tile_q         <= d1_tile;
        write_quad_q         <= d1_quad;
        write_known_q        <= d1_row_covered & {2{d1_quad_valid}};
        write_epoch_q        <= epoch_q;
        write_pass_q         <= sample_pass;
        write_tag_q          <= d1_tag;
        write_merge_enable_q <= d1_merge_enable;
        write_raising_q      <= d1_raising & d1_quad_valid;
    end

    always_ff @(posedge clk) begin
        if (d1_tile_valid) begin
            write_tile_number_q <= d1_tile_number;
        end
    end

    // row words
    logic write_word_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (d1_quad_valid),
        .test_enable (scan_en),
        .gated_clk   (write_word_clk)
    );

    always_ff @(posedge write_word_clk) begin
        write_depth_q <= new_depth;
    end

    // ============================================================
    // W: macro writes
    // ============================================================

    // The rows written are formed here from the pass bits, which takes the
    // row OR off the end of D1.
    assign write_current  = (write_epoch_q == epoch_q);
    assign ram_write_addr = write_quad_q;

    always_comb begin
        for (int r = 0; r < 2; r++) begin
            row_write[r]        = write_update_q & |write_pass_q[8*r +: 8];
            ram_write_enable[r] = row_write[r] & write_current;
            for (int c = 0; c < 3; c++) begin
                for (int j = 0; j < 8; j++) begin
                    ram_write_data[r][c][8*j +: 8] = write_depth_q[8*r + j][8*c +: 8];
                end
            end
        end
    end

    // ============================================================
    // Forwarding copy of the word leaving W
    // ============================================================

    logic forward_word_clk;

    clock_gate u_forward_gate (
        .clk         (clk),
        .enable      (|row_write),
        .test_enable (scan_en),
        .gated_clk   (forward_word_clk)
    );

    always_ff @(posedge forward_word_clk) begin
        forward_depth_q <= write_depth_q;
    end

    // ============================================================
    // Clear bits, clear depth and epoch
    // ============================================================

    // A TILE in D1 sets every bit and wins over a write in W clearing one
    // at the same edge, because that write is the last of the old tile.
    always_ff @(posedge clk) begin
        if (reset_q | d1_tile_valid) begin
            for (int q = 0; q < 64; q++) begin
                clear_bit_q[q] <= 2'b11;
            end
        end else begin
            for (int r = 0; r < 2; r++) begin
                if (ram_write_enable[r]) begin
                    clear_bit_q[write_quad_q][r] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset_q) begin
            clear_depth_q <= 24'hFFFFFF;
        end else if (d1_tile_valid) begin
            clear_depth_q <= d1_clear_depth;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_q) begin
            epoch_q <= 1'b0;
        end else if (d1_tile_valid) begin
            epoch_q <= ~epoch_q;
        end
    end

    assign epoch = epoch_q;

    // ============================================================
    // Issue credit
    // ============================================================

    // An issued item reaches the buffer at the latest two cycles later,
    // so the items in D1 and W and the new one must all find an entry.
    assign issue_allow = ({1'b0, buffer_count} + {3'd0, d1_valid} + {3'd0, write_valid_q}) <= 4'd3;

    // ============================================================
    // Results to the merge window and the farthest-depth update
    // ============================================================

    assign result_valid        = write_valid_q & (write_tile_q | |write_pass_q);
    assign result_marker       = write_tile_q;
    assign result_quad         = write_quad_q;
    assign result_coverage     = write_pass_q;
    assign result_tag          = write_tag_q;
    assign result_merge_enable = write_merge_enable_q;
    assign result_tile_number  = write_tile_number_q;

    assign update_valid       = write_valid_q;
    assign update_tile        = write_tile_q;
    assign update_quad        = write_quad_q;
    assign update_known       = write_known_q;
    assign update_raising     = write_raising_q;
    assign update_epoch       = write_epoch_q;
    assign update_depth       = write_depth_q;
    assign update_clear_depth = clear_depth_q;

endmodule
