// ============================================================
// tri_setup.sv   triangle setup and two triangle contexts
// ============================================================

module tri_setup (
    input  logic                clk,
    input  logic                reset_q,
    input  logic                scan_en,

    // offered by the input stage
    input  logic                offer_triangle,
    input  logic                offer_tile,
    input  logic [185:0]        head_data,
    input  logic [185:0]        tri0_data,
    output logic                setup_take,

    // current STATE
    input  logic [2:0]          compare_q,
    input  logic                write_enable_q,
    input  logic                merge_enable_q,

    // contexts released behind D0 or by the scanner
    input  logic [1:0]          release_mask,

    // written context and its first row, to the scanner
    output logic                setup_write,
    output logic                setup_ctx,
    output logic [1:0]          setup_row,

    // context registers
    output logic                ctx_tile             [0:1],
    output logic [3:0]          ctx_x_min            [0:1],
    output logic [3:0]          ctx_x_max            [0:1],
    output logic [3:0]          ctx_y_min            [0:1],
    output logic [3:0]          ctx_y_max            [0:1],
    output logic [7:0]          ctx_tag              [0:1],
    output logic [2:0]          ctx_compare          [0:1],
    output logic                ctx_write_enable     [0:1],
    output logic                ctx_merge_enable     [0:1],
    output logic                ctx_raising          [0:1],
    output logic signed [40:0]  ctx_edge_origin      [0:1][0:2],
    output logic signed [20:0]  ctx_edge_a           [0:1][0:2],
    output logic signed [22:0]  ctx_edge_a3          [0:1][0:2],
    output logic signed [20:0]  ctx_edge_b           [0:1][0:2],
    output logic signed [26:0]  ctx_edge_corner      [0:1][0:2],
    output logic signed [43:0]  ctx_depth_reject     [0:1],
    output logic signed [43:0]  ctx_depth_origin     [0:1],
    output logic signed [32:0]  ctx_dzdx             [0:1],
    output logic signed [32:0]  ctx_dzdy             [0:1],
    output logic signed [34:0]  ctx_dzdx3            [0:1],
    output logic signed [33:0]  ctx_dzdsum           [0:1],
    output logic signed [36:0]  ctx_sample_offset    [0:1][0:3]
);

    localparam logic [2:0] COMPARE_EQUAL  = 3'd2;
    localparam logic [2:0] COMPARE_LEQUAL = 3'd3;

    // sample offsets in eighths of a pixel
    localparam int SAMPLE_X [0:3] = '{3, 7, 1, 5};
    localparam int SAMPLE_Y [0:3] = '{1, 3, 5, 7};

    // ============================================================
    // Context allocation
    // ============================================================

    logic       write_ctx_q;
    logic [1:0] busy_q;
    logic [1:0] ctx_load;
    logic [1:0] ctx_clk;

    assign setup_take  = (offer_triangle | offer_tile) & ~busy_q[write_ctx_q];
    assign setup_write = setup_take;
    assign setup_ctx   = write_ctx_q;

    always_ff @(posedge clk) begin
        if (reset_q) begin
            write_ctx_q <= 1'b0;
            busy_q      <= 2'b00;
        end else begin
            if (setup_take) begin
                write_ctx_q <= ~write_ctx_q;
            end
            for (int k = 0; k < 2; k++) begin
                if (setup_take && write_ctx_q == 1'(k)) begin
                    busy_q[k] <= 1'b1;
                end else if (release_mask[k]) begin
                    busy_q[k] <= 1'b0;
                end
            end
        end
    end

    // ============================================================
    // Fields
    // ============================================================

    logic signed [20:0] field_a [0:2];
    logic signed [20:0] field_b [0:2];
    logic signed [38:0] field_c [0:2];
    logic [3:0]         field_x_min;
    logic [3:0]         field_x_max;
    logic [3:0]         field_y_min;
    logic [3:0]         field_y_max;
    logic [7:0]         field_tag;
    logic signed [38:0] field_z0;
    logic signed [32:0] field_dzdx;
    logic signed [32:0] field_dzdy;
    logic [1:0]         first_row;

    assign field_a[0]  = tri0_data[20:0];
    assign field_b[0]  = tri0_data[41:21];
    assign field_c[0]  = tri0_data[80:42];
    assign field_a[1]  = tri0_data[101:81];
    assign field_b[1]  = tri0_data[122:102];
    assign field_c[1]  = tri0_data[161:123];
    assign field_x_min = tri0_data[165:162];
    assign field_x_max = tri0_data[169:166];
    assign field_y_min = tri0_data[173:170];
    assign field_y_max = tri0_data[177:174];
    assign field_tag   = tri0_data[185:178];
    assign field_a[2]  = head_data[20:0];
    assign field_b[2]  = head_data[41:21];
    assign field_c[2]  = head_data[80:42];
    assign field_z0    = head_data[119:81];
    assign field_dzdx  = head_data[152:120];
    assign field_dzdy  = head_data[185:153];
    assign first_row   = field_y_min[3:2];

    // ============================================================
    // Edge setup
    // ============================================================

    // The scanner walks each edge's value at the origin of the block row
    // and tests it at the corner of the block's sample extent (1/8 to 31/8
    // pixel) where the edge is largest. The corner depends on the signs of
    // a and b and is kept apart, so the first row's value is a short sum.
    // Multiples of 31 are written as 32x + ~x + 1 so that every sum is one
    // carry-save tree.

    logic signed [40:0] edge_origin [0:2];
    logic signed [26:0] edge_corner [0:2];
    logic signed [22:0] edge_a3     [0:2];

    for (genvar i = 0; i < 3; i++) begin : g_edge
        logic               a_positive;
        logic               b_positive;
        logic               top_left;
        logic signed [26:0] a_wide;
        logic signed [26:0] b_wide;
        logic signed [26:0] a_high;
        logic signed [26:0] a_low;
        logic signed [26:0] b_high;
        logic signed [26:0] b_low;
        logic signed [40:0] b_row;
        logic signed [26:0] carries;

        assign a_positive = ~field_a[i][20] & (|field_a[i]);
        assign b_positive = ~field_b[i][20] & (|field_b[i]);
        assign top_left   = a_positive | ((field_a[i] == '0) & b_positive);
        assign a_wide     = 27'(field_a[i]);
        assign b_wide     = 27'(field_b[i]);

        // a * (31 or 1) = a_high + a_low (+ a_positive), likewise b. The
        // carries fill the five zero bits at the bottom of a_high, so the
        // corner is a sum of four terms.
        assign a_high  = (a_positive ? (a_wide <<< 5) : 27'sd0) | carries;
        assign a_low   = a_positive ? ~a_wide : a_wide;
        assign b_high  = b_positive ? (b_wide <<< 5) : 27'sd0;
        assign b_low   = b_positive ? ~b_wide : b_wide;
        assign b_row   = (first_row[0] ? (41'(field_b[i]) <<< 5) : 41'sd0) + (first_row[1] ? (41'(field_b[i]) <<< 6) : 41'sd0);
        assign carries = 27'({25'd0, a_positive} + {25'd0, b_positive});

        // fill rule bias: inside when the biased value is not negative
        assign edge_origin[i] = 41'(field_c[i])
                              - 41'({40'd0, ~top_left})
                              + (b_row <<< 5);

        assign edge_corner[i] = a_high + a_low + b_high + b_low;

        assign edge_a3[i] = 23'(field_a[i]) + (23'(field_a[i]) <<< 1);
    end

    // ============================================================
    // Depth setup
    // ============================================================

    // The reject row value sits at the nearest corner of the sample extent
    // and carries the bias of the block test, (1 - strict) * 2048 on top of
    // the rounding half. The origin row value is the first row's origin with
    // the rounding half, from which the quads of an issued block are formed.
    // A TILE keeps its tile number and clear depth in the reject register,
    // since it has no depth plane.

    logic               strict;
    logic               raising;
    logic               dzdx_negative;
    logic               dzdy_negative;
    logic signed [43:0] depth_bias;
    logic signed [43:0] depth_reject;
    logic signed [43:0] depth_row;
    logic signed [43:0] depth_origin;
    logic signed [34:0] dzdx3;

    assign strict         = (compare_q == COMPARE_EQUAL) | (compare_q == COMPARE_LEQUAL);
    assign raising        = write_enable_q & compare_q[2];
    assign dzdx_negative  = field_dzdx[32];
    assign dzdy_negative  = field_dzdy[32];
    assign depth_bias     = strict ? 44'sd1024 : 44'sd3072;

    // dzdx * (31 or 1) = dzdx_high + dzdx_low + dzdx_negative, likewise
    // dzdy. The carries fill the zero bits at the bottom of dzdx_high. The
    // first row and the high part of dzdy * 31 come to dzdy * 32 times
    // (row + negative), at most 4, which takes two terms.
    logic signed [43:0] dzdx_wide;
    logic signed [43:0] dzdy_wide;
    logic signed [43:0] dzdx_high;
    logic signed [43:0] dzdx_low;
    logic signed [43:0] dzdy_low;
    logic signed [43:0] dzdy_row;
    logic signed [43:0] dzdy_single;
    logic signed [43:0] dzdy_double;
    logic [2:0]         dzdy_steps;
    logic [1:0]         depth_carries;

    assign dzdx_wide     = 44'(field_dzdx);
    assign dzdy_wide     = 44'(field_dzdy);
    assign depth_carries = {1'b0, dzdx_negative} + {1'b0, dzdy_negative};
    assign dzdx_high     = (dzdx_negative ? (dzdx_wide <<< 5) : 44'sd0) | 44'(depth_carries);
    assign dzdx_low      = dzdx_negative ? ~dzdx_wide : dzdx_wide;
    assign dzdy_low      = dzdy_negative ? ~dzdy_wide : dzdy_wide;
    assign dzdy_row      = (first_row[0] ? (dzdy_wide <<< 5) : 44'sd0) + (first_row[1] ? (dzdy_wide <<< 6) : 44'sd0);
    assign dzdy_steps    = {1'b0, first_row} + {2'd0, dzdy_negative};
    assign dzdy_single   = dzdy_steps[0] ? (dzdy_wide <<< 5) : 44'sd0;
    assign dzdy_double   = dzdy_steps[2] ? (dzdy_wide <<< 7) : dzdy_steps[1] ? (dzdy_wide <<< 6) : 44'sd0;

    assign depth_row = (44'(field_z0) <<< 3)
                     + depth_bias
                     + dzdx_high + dzdx_low
                     + dzdy_single + dzdy_double + dzdy_low;

    assign depth_origin = (44'(field_z0) <<< 3) + 44'sd1024 + dzdy_row;

    assign depth_reject = offer_tile ? 44'({head_data[39:24], head_data[23:0]}) : depth_row;

    assign dzdx3 = 35'(field_dzdx) + (35'(field_dzdx) <<< 1);

    assign setup_row = first_row;

    // ============================================================
    // Contexts
    // ============================================================

    for (genvar k = 0; k < 2; k++) begin : g_ctx
        assign ctx_load[k] = setup_take & (write_ctx_q == 1'(k));

        clock_gate u_ctx_gate (
            .clk         (clk),
            .enable      (ctx_load[k]),
            .test_enable (scan_en),
            .gated_clk   (ctx_clk[k])
        );

        logic               held_tile_q;
        logic [3:0]         held_x_min_q;
        logic [3:0]         held_x_max_q;
        logic [3:0]         held_y_min_q;
        logic [3:0]         held_y_max_q;
        logic [7:0]         held_tag_q;
        logic [2:0]         held_compare_q;
        logic               held_write_enable_q;
        logic               held_merge_enable_q;
        logic               held_raising_q;
        logic signed [40:0] held_edge_origin_q [0:2];
        logic signed [20:0] held_edge_a_q [0:2];
        logic signed [22:0] held_edge_a3_q [0:2];
        logic signed [20:0] held_edge_b_q [0:2];
        logic signed [26:0] held_edge_corner_q [0:2];
        logic signed [43:0] held_depth_reject_q;
        logic signed [43:0] held_depth_origin_q;
        logic signed [32:0] held_dzdx_q;
        logic signed [32:0] held_dzdy_q;
        logic signed [34:0] held_dzdx3_q;

        always_ff @(posedge ctx_clk[k]) begin
            held_tile_q          <= offer_tile;
            held_x_min_q         <= field_x_min;
            held_x_max_q         <= field_x_max;
            held_y_min_q         <= field_y_min;
            held_y_max_q         <= field_y_max;
            held_tag_q           <= field_tag;
            held_compare_q       <= compare_q;
            held_write_enable_q  <= write_enable_q;
            held_merge_enable_q  <= merge_enable_q;
            held_raising_q       <= raising;
            held_depth_reject_q  <= depth_reject;
            held_depth_origin_q  <= depth_origin;
            held_dzdx_q          <= field_dzdx;
            held_dzdy_q          <= field_dzdy;
            held_dzdx3_q         <= dzdx3;
            for (int i = 0; i < 3; i++) begin
                held_edge_origin_q[i] <= edge_origin[i];
                held_edge_a_q[i]      <= field_a[i];
                held_edge_a3_q[i]     <= edge_a3[i];
                held_edge_b_q[i]      <= field_b[i];
                held_edge_corner_q[i] <= edge_corner[i];
            end
        end

        assign ctx_tile[k]          = held_tile_q;
        assign ctx_x_min[k]         = held_x_min_q;
        assign ctx_x_max[k]         = held_x_max_q;
        assign ctx_y_min[k]         = held_y_min_q;
        assign ctx_y_max[k]         = held_y_max_q;
        assign ctx_tag[k]           = held_tag_q;
        assign ctx_compare[k]       = held_compare_q;
        assign ctx_write_enable[k]  = held_write_enable_q;
        assign ctx_merge_enable[k]  = held_merge_enable_q;
        assign ctx_raising[k]       = held_raising_q;
        assign ctx_edge_origin[k]   = held_edge_origin_q;
        assign ctx_edge_a[k]        = held_edge_a_q;
        assign ctx_edge_a3[k]       = held_edge_a3_q;
        assign ctx_edge_b[k]        = held_edge_b_q;
        assign ctx_edge_corner[k]   = held_edge_corner_q;
        assign ctx_depth_reject[k]  = held_depth_reject_q;
        assign ctx_depth_origin[k]  = held_depth_origin_q;
        assign ctx_dzdx[k]          = held_dzdx_q;
        assign ctx_dzdy[k]          = held_dzdy_q;
        assign ctx_dzdx3[k]         = held_dzdx3_q;
    end

    // ============================================================
    // Sample terms
    // ============================================================

    // These are first read in CV1 and D0, so they are formed in the cycle
    // after the context is written. The slopes are held once more for this
    // stage alone, which keeps it off the context registers' wide fan-out.

    logic               derive_q;
    logic               derive_ctx_q;
    logic               slope_clk;
    logic signed [32:0] derive_dzdx_q;
    logic signed [32:0] derive_dzdy_q;
    logic [1:0]         derive_load;
    logic [1:0]         derive_clk;
    logic signed [36:0] sample_offset [0:3];
    logic signed [33:0] dzdsum;

    always_ff @(posedge clk) begin
        if (reset_q) begin
            derive_q <= 1'b0;
        end else begin
            derive_q <= setup_take;
        end
    end

    clock_gate u_slope_gate (
        .clk         (clk),
        .enable      (setup_take),
        .test_enable (scan_en),
        .gated_clk   (slope_clk)
    );

    always_ff @(posedge slope_clk) begin
        derive_ctx_q  <= write_ctx_q;
        derive_dzdx_q <= field_dzdx;
        derive_dzdy_q <= field_dzdy;
    end

    for (genvar s = 0; s < 4; s++) begin : g_sample
        assign sample_offset[s] = 37'(derive_dzdx_q) * 37'(SAMPLE_X[s])
                                + 37'(derive_dzdy_q) * 37'(SAMPLE_Y[s]);
    end

    assign dzdsum = 34'(derive_dzdx_q) + 34'(derive_dzdy_q);

    for (genvar k = 0; k < 2; k++) begin : g_terms
        assign derive_load[k] = derive_q & (derive_ctx_q == 1'(k));

        clock_gate u_terms_gate (
            .clk         (clk),
            .enable      (derive_load[k]),
            .test_enable (scan_en),
            .gated_clk   (derive_clk[k])
        );

        logic signed [33:0] held_dzdsum_q;
        logic signed [36:0] held_sample_offset_q [0:3];

        always_ff @(posedge derive_clk[k]) begin
            held_dzdsum_q        <= dzdsum;
            held_sample_offset_q <= sample_offset;
        end

        assign ctx_dzdsum[k]        = held_dzdsum_q;
        assign ctx_sample_offset[k] = held_sample_offset_q;
    end

endmodule
