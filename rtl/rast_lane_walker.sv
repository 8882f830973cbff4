// =============================================================================
// rast_lane_walker.sv    Cell walker of the row's edge parts
// =============================================================================

module rast_lane_walker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [65:0] queue_head,
    input  logic        queue_empty,
    output logic        queue_pop,
    input  logic        swap,
    output logic        end_waiting,
    output logic        item_taken,
    output logic        fill_rule,
    output logic        record_valid,
    output logic [8:0]  record_cell,
    output logic [4:0]  record_rise,
    output logic [5:0]  record_offsets,
    output logic        record_positive,
    output logic        record_cover_only,
    output logic        idle
);

    localparam logic [1:0] KIND_EDGE  = 2'd0;
    localparam logic [1:0] KIND_START = 2'd1;

    localparam logic [1:0] IDLE     = 2'd0;
    localparam logic [1:0] WALK     = 2'd1;
    localparam logic [1:0] MULTIPLY = 2'd2;
    localparam logic [1:0] ROUND    = 2'd3;

    // -------------------------------------------------------------------------
    // Prefetch and next item registers
    // -------------------------------------------------------------------------

    // Two registers behind the FIFO, so that the product for the first
    // crossing is formed on the way into the next-item register
    logic        prefetch_valid;
    logic [65:0] prefetch_item;
    logic        prefetch_load;
    logic        next_valid;
    logic [65:0] next_item;
    logic        next_load;
    logic [19:0] next_progress;
    logic        next_saturated;

    logic [1:0]         next_kind;
    logic               next_flag;
    logic               next_left;
    logic signed [15:0] next_start_x;
    logic signed [15:0] next_end_x;
    logic [3:0]         next_start_u;
    logic [4:0]         next_end_u;
    logic [20:0]        next_slope;

    assign next_kind    = next_item[1:0];
    assign next_flag    = next_item[2];
    assign next_left    = next_item[3];
    assign next_start_x = next_item[19:4];
    assign next_end_x   = next_item[35:20];
    assign next_start_u = next_item[39:36];
    assign next_end_u   = next_item[44:40];
    assign next_slope   = next_item[65:45];

    // A part inside the band meets its first boundary 1 to 16 sub-pixels
    // from its start, and a distance of 16 is a shift
    logic        prefetch_left;
    logic [3:0]  prefetch_fraction;
    logic [20:0] prefetch_slope;
    logic [4:0]  near_distance;
    logic [24:0] near_product;
    logic [26:0] near_progress;
    logic        near_saturated;

    assign prefetch_left     = prefetch_item[3];
    assign prefetch_fraction = prefetch_item[7:4];
    assign prefetch_slope    = prefetch_item[65:45];

    always_comb begin
        if (prefetch_left) begin
            near_distance = (prefetch_fraction == 4'd0) ? 5'd16 : {1'b0, prefetch_fraction};
        end else begin
            near_distance = 5'd16 - {1'b0, prefetch_fraction};
        end
    end

    assign near_product   = near_distance[4] ? {prefetch_slope, 4'd0} : 25'(near_distance[3:0]) * 25'(prefetch_slope);
    assign near_progress  = 27'(near_product) + 27'd32768;
    assign near_saturated = (near_progress[26:20] != 7'd0);

    assign next_load     = prefetch_valid && (!next_valid || item_taken);
    assign prefetch_load = !queue_empty && (!prefetch_valid || next_load);
    assign queue_pop     = prefetch_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch_valid <= 1'b0;
            next_valid     <= 1'b0;
        end else begin
            prefetch_valid <= prefetch_load || (prefetch_valid && !next_load);
            next_valid     <= next_load || (next_valid && !item_taken);
        end
    end

    always_ff @(posedge clk) begin
        if (prefetch_load) begin
            prefetch_item <= queue_head;
        end
        if (next_load) begin
            next_item      <= prefetch_item;
            next_progress  <= near_progress[19:0];
            next_saturated <= near_saturated;
        end
    end

    // -------------------------------------------------------------------------
    // Edge set-up
    // -------------------------------------------------------------------------

    // Positions outside -1 to 8193 only matter by their side, so they are
    // clamped there and every crossing index fits in 11 bits.
    logic signed [14:0] end_clamped;
    logic signed [15:0] start_clamped;
    logic signed [10:0] last_cross;
    logic signed [10:0] first_cross;
    logic               far_start;
    logic [15:0]        far_distance;

    always_comb begin
        if (next_end_x < -16'sd1) begin
            end_clamped = -15'sd1;
        end else if (next_end_x > 16'sd8193) begin
            end_clamped = 15'sd8193;
        end else begin
            end_clamped = next_end_x[14:0];
        end
    end

    always_comb begin
        if (next_start_x < -16'sd1) begin
            start_clamped = -16'sd1;
        end else if (next_start_x > 16'sd8193) begin
            start_clamped = 16'sd8193;
        end else begin
            start_clamped = next_start_x;
        end
    end

    // Boundary indices of the first and last crossing
    logic first_crossing;

    always_comb begin
        if (next_left) begin
            last_cross = 11'(end_clamped >>> 4) + 11'sd1;
        end else begin
            last_cross = 11'((end_clamped - 15'sd1) >>> 4);
        end
    end

    always_comb begin
        if (next_left) begin
            if (next_start_x > 16'sd8192) begin
                first_cross = 11'sd512;
            end else if (next_start_x <= 16'sd0) begin
                first_cross = -11'sd1;
            end else begin
                first_cross = 11'((next_start_x - 16'sd1) >>> 4);
            end
        end else begin
            if (next_start_x < 16'sd0) begin
                first_cross = 11'sd0;
            end else if (next_start_x >= 16'sd8192) begin
                first_cross = 11'sd513;
            end else begin
                first_cross = 11'(next_start_x >>> 4) + 11'sd1;
            end
        end
    end

    assign first_crossing = next_left ? (first_cross >= last_cross) : (first_cross <= last_cross);

    // Within 16 sub-pixels of the band the near product still holds
    assign far_start = next_left ? ((next_start_x > 16'sd8208) && (next_end_x < 16'sd8192))
                                 : ((next_start_x < -16'sd16) && (next_end_x > 16'sd0));

    assign far_distance = next_left ? 16'(next_start_x - 16'sd8192) : 16'(-next_start_x);

    // -------------------------------------------------------------------------
    // Walk
    // -------------------------------------------------------------------------

    logic [1:0]         state;
    logic               edge_positive;
    logic               edge_left;
    logic [3:0]         edge_start_u;
    logic [4:0]         edge_end_u;
    logic [20:0]        edge_slope;
    logic signed [14:0] edge_end_x;
    logic signed [10:0] cross_last;
    logic signed [10:0] cross_index;
    logic signed [15:0] position;
    logic [4:0]         position_u;
    logic [19:0]        progress;
    logic               saturated;
    logic [3:0]         step_count;
    logic               crossing;

    logic [4:0]         raw_u;
    logic [4:0]         cross_u;
    logic [4:0]         piece_end_u;
    logic signed [14:0] boundary_x;
    logic signed [14:0] piece_end_x;
    logic signed [14:0] piece_start_x;
    logic signed [14:0] low_x;
    logic signed [14:0] high_x;
    logic [4:0]         rise;
    logic [5:0]         offsets;
    logic               beyond;

    assign raw_u       = {1'b0, edge_start_u} + {1'b0, progress[19:16]};
    assign cross_u     = (saturated || (raw_u > edge_end_u)) ? edge_end_u : raw_u;
    assign piece_end_u = crossing ? cross_u : edge_end_u;

    assign boundary_x    = {cross_index, 4'd0};
    assign piece_end_x   = crossing ? boundary_x : edge_end_x;
    assign piece_start_x = position[14:0];
    assign low_x         = edge_left ? piece_end_x : piece_start_x;
    assign high_x        = edge_left ? piece_start_x : piece_end_x;

    // The piece lies in cell low_x / 16, and xp + xq - 32c is taken modulo 64
    assign rise    = piece_end_u - position_u;
    assign offsets = high_x[5:0] - low_x[5:0] + {1'b0, low_x[3:0], 1'b0};
    assign beyond  = !low_x[14] && low_x[13];

    // -------------------------------------------------------------------------
    // Crossing height accumulator
    // -------------------------------------------------------------------------

    // One adder serves three uses: the next crossing (16 T per cell), the
    // bit-serial product of a far first crossing, and its rounding step.
    logic        multiply_bit;
    logic [19:0] addend_a;
    logic [19:0] addend_b;
    logic [20:0] progress_sum;
    logic        overflow;

    assign multiply_bit = position[15];

    always_comb begin
        case (state)
            MULTIPLY: begin
                addend_a = {progress[18:0], 1'b0};
                addend_b = multiply_bit ? edge_slope[19:0] : 20'd0;
                overflow = progress[19] || (multiply_bit && edge_slope[20]);
            end
            ROUND: begin
                addend_a = progress;
                addend_b = 20'd32768;
                overflow = 1'b0;
            end
            default: begin
                addend_a = progress;
                addend_b = {edge_slope[15:0], 4'd0};
                overflow = (edge_slope[20:16] != 5'd0);
            end
        endcase
    end

    assign progress_sum = {1'b0, addend_a} + {1'b0, addend_b};

    // -------------------------------------------------------------------------
    // Control
    // -------------------------------------------------------------------------

    logic can_take;
    logic load_edge;
    logic take_start;

    assign can_take    = (state == IDLE) || ((state == WALK) && !crossing);
    assign load_edge   = can_take && next_valid && (next_kind == KIND_EDGE);
    assign take_start  = can_take && next_valid && (next_kind == KIND_START);
    assign item_taken  = load_edge || take_start || swap;
    assign end_waiting = (state == IDLE) && next_valid && next_kind[1];
    assign idle        = (state == IDLE) && !prefetch_valid && !next_valid && !record_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            fill_rule    <= 1'b0;
            record_valid <= 1'b0;
        end else begin
            if (load_edge) begin
                state <= far_start ? MULTIPLY : WALK;
            end else if ((state == WALK) && !crossing) begin
                state <= IDLE;
            end else if ((state == MULTIPLY) && (step_count == 4'd0)) begin
                state <= ROUND;
            end else if (state == ROUND) begin
                state <= WALK;
            end

            if (take_start) begin
                fill_rule <= next_flag;
            end

            record_valid <= (state == WALK) && (rise != 5'd0) && !beyond;
        end
    end

    // -------------------------------------------------------------------------
    // Walk registers
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (load_edge) begin
            edge_positive <= next_flag;
            edge_left     <= next_left;
            edge_start_u  <= next_start_u;
            edge_end_u    <= next_end_u;
            edge_slope    <= next_slope;
            edge_end_x    <= end_clamped;
            cross_last    <= last_cross;
            cross_index   <= first_cross;
            crossing      <= first_crossing;
            position_u    <= {1'b0, next_start_u};
            step_count    <= 4'd15;
            if (far_start) begin
                position  <= far_distance;
                progress  <= 20'd0;
                saturated <= 1'b0;
            end else begin
                position  <= start_clamped;
                progress  <= next_progress;
                saturated <= next_saturated;
            end
        end else if (state == MULTIPLY) begin
            position   <= position <<< 1;
            progress   <= progress_sum[19:0];
            saturated  <= saturated || overflow || progress_sum[20];
            step_count <= step_count - 4'd1;
        end else if (state == ROUND) begin
            position  <= edge_left ? 16'sd8193 : -16'sd1;
            progress  <= progress_sum[19:0];
            saturated <= saturated || progress_sum[20];
        end else if ((state == WALK) && crossing) begin
            position    <= 16'(boundary_x);
            position_u  <= cross_u;
            cross_index <= edge_left ? cross_index - 11'sd1 : cross_index + 11'sd1;
            crossing    <= (cross_index != cross_last);
            progress    <= progress_sum[19:0];
            saturated   <= saturated || overflow || progress_sum[20];
        end
    end

    // -------------------------------------------------------------------------
    // Record register
    // -------------------------------------------------------------------------

    // Parts left of x = 0 give their cover to cell 0 and no area
    always_ff @(posedge clk) begin
        record_cell       <= low_x[14] ? 9'd0 : low_x[12:4];
        record_rise       <= rise;
        record_offsets    <= offsets;
        record_positive   <= edge_positive;
        record_cover_only <= low_x[14];
    end

endmodule
