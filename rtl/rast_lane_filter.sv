// =============================================================================
// rast_lane_filter.sv    Broadcast input register and row filter
// =============================================================================

module rast_lane_filter #(
    parameter int LANE_INDEX = 0,
    parameter int LANES      = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bcast_valid,
    input  logic [1:0]  bcast_kind,
    input  logic [98:0] bcast_data,
    output logic        drop,
    output logic        push,
    output logic [65:0] entry,
    output logic        idle
);

    localparam logic [1:0] KIND_EDGE  = 2'd0;
    localparam logic [1:0] KIND_START = 2'd1;

    // -------------------------------------------------------------------------
    // Input register
    // -------------------------------------------------------------------------

    logic        item_valid;
    logic [1:0]  item_kind;
    logic [98:0] item_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            item_valid <= 1'b0;
        end else begin
            item_valid <= bcast_valid;
        end
    end

    always_ff @(posedge clk) begin
        item_kind <= bcast_kind;
        item_data <= bcast_data;
    end

    // -------------------------------------------------------------------------
    // Row of the pass
    // -------------------------------------------------------------------------

    logic       item_edge;
    logic       item_start;
    logic [1:0] pass_index;
    logic [9:0] row_top;
    logic [9:0] row_bottom;

    assign item_edge  = (item_kind == KIND_EDGE);
    assign item_start = (item_kind == KIND_START);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_index <= 2'd0;
        end else if (item_valid && item_start) begin
            pass_index <= item_data[13:12];
        end
    end

    assign row_top    = 10'((LANES * 32'(pass_index) + LANE_INDEX) * 16);
    assign row_bottom = row_top + 10'd16;

    // -------------------------------------------------------------------------
    // Row filter and clip
    // -------------------------------------------------------------------------

    logic [9:0] edge_top;
    logic [9:0] edge_bottom;
    logic       touches;
    logic [9:0] part_top;
    logic [9:0] part_bottom;

    assign edge_top    = {1'b0, item_data[8:0]};
    assign edge_bottom = {1'b0, item_data[17:9]};
    assign touches     = (edge_top < row_bottom) && (edge_bottom > row_top);
    assign part_top    = (edge_top > row_top) ? edge_top : row_top;
    assign part_bottom = (edge_bottom < row_bottom) ? edge_bottom : row_bottom;

    assign drop = item_valid && item_edge && !touches;

    // -------------------------------------------------------------------------
    // Booth digits of the start offset
    // -------------------------------------------------------------------------

    // Radix-4 digits of n = ys - yt (at most 320), each as negative, one, two
    logic [9:0] start_rows;
    logic [4:0] booth_negative;
    logic [4:0] booth_one;
    logic [4:0] booth_two;

    assign start_rows = part_top - edge_top;

    always_comb begin
        for (int digit = 0; digit < 5; digit++) begin
            logic high;
            logic middle;
            logic low;
            high                  = start_rows[2 * digit + 1];
            middle                = start_rows[2 * digit];
            low                   = (digit == 0) ? 1'b0 : start_rows[2 * digit - 1];
            booth_negative[digit] = high;
            booth_one[digit]      = middle ^ low;
            booth_two[digit]      = high ? (!middle && !low) : (middle && low);
        end
    end

    // -------------------------------------------------------------------------
    // Clip register
    // -------------------------------------------------------------------------

    logic        clip_valid;
    logic [1:0]  clip_kind;
    logic        clip_flag;
    logic        clip_left;
    logic [4:0]  clip_negative;
    logic [4:0]  clip_one;
    logic [4:0]  clip_two;
    logic [4:0]  clip_rows;
    logic [3:0]  clip_start_u;
    logic [4:0]  clip_end_u;
    logic [27:0] clip_top_x;
    logic [27:0] clip_slope;
    logic [20:0] clip_inverse_slope;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clip_valid <= 1'b0;
        end else begin
            clip_valid <= item_valid && !drop;
        end
    end

    // The flag carries the edge direction, or the fill rule of a PASS_START.
    // XT + n * S stays within 29 bits for every edge of the setup, so the end
    // points are formed modulo 2^28 and bit 28 of XT and S is not needed.
    always_ff @(posedge clk) begin
        clip_kind          <= item_kind;
        clip_flag          <= item_start ? item_data[14] : item_data[18];
        clip_left          <= item_data[19];
        clip_negative      <= booth_negative;
        clip_one           <= booth_one;
        clip_two           <= booth_two;
        clip_rows          <= 5'(part_bottom - part_top);
        clip_start_u       <= 4'(part_top - row_top);
        clip_end_u         <= 5'(part_bottom - row_top);
        clip_top_x         <= item_data[47:20];
        clip_slope         <= item_data[76:49];
        clip_inverse_slope <= item_data[98:78];
    end

    // -------------------------------------------------------------------------
    // End points
    // -------------------------------------------------------------------------

    rast_lane_ends u_ends (
        .clk           (clk),
        .rst_n         (rst_n),
        .valid         (clip_valid),
        .kind          (clip_kind),
        .flag          (clip_flag),
        .left          (clip_left),
        .negative      (clip_negative),
        .one           (clip_one),
        .two           (clip_two),
        .rows          (clip_rows),
        .start_u       (clip_start_u),
        .end_u         (clip_end_u),
        .top_x         (clip_top_x),
        .slope         (clip_slope),
        .inverse_slope (clip_inverse_slope),
        .push          (push),
        .entry         (entry)
    );

    assign idle = !item_valid && !clip_valid && !push;

endmodule
