// =============================================================================
// rast_lane_ends.sv    Rounded x of a part's start and end
// =============================================================================

module rast_lane_ends (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        valid,
    input  logic [1:0]  kind,
    input  logic        flag,
    input  logic        left,
    input  logic [4:0]  negative,
    input  logic [4:0]  one,
    input  logic [4:0]  two,
    input  logic [4:0]  rows,
    input  logic [3:0]  start_u,
    input  logic [4:0]  end_u,
    input  logic [27:0] top_x,
    input  logic [27:0] slope,
    input  logic [20:0] inverse_slope,
    output logic        push,
    output logic [65:0] entry
);

    // 3:2 compressor, carry shifted into place
    function automatic logic [55:0] compress(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
        logic [27:0] sum;
        logic [27:0] carry;
        sum   = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    // -------------------------------------------------------------------------
    // Partial rows
    // -------------------------------------------------------------------------

    // Start: XT + 2048 + n * S with n in Booth digits. A negative digit adds
    // its one's complement here and its 1 in the correction row, which also
    // carries the rounding constant.
    logic [27:0] booth_row [5];
    logic [27:0] correction;

    always_comb begin
        correction = 28'd2048;
        for (int digit = 0; digit < 5; digit++) begin
            logic [27:0] multiple;
            if (two[digit]) begin
                multiple = {slope[26:0], 1'b0};
            end else if (one[digit]) begin
                multiple = slope;
            end else begin
                multiple = 28'd0;
            end
            booth_row[digit]          = (multiple ^ {28{negative[digit]}}) << (2 * digit);
            correction[2 * digit]     = negative[digit];
        end
    end

    // Run: m * S with m = ye - ys from 1 to 16
    logic [27:0] run_row [4];

    assign run_row[0] = rows[0] ? slope : 28'd0;
    assign run_row[1] = rows[1] ? {slope[26:0], 1'b0} : 28'd0;
    assign run_row[2] = rows[2] ? {slope[25:0], 2'd0} : 28'd0;
    assign run_row[3] = rows[4] ? {slope[23:0], 4'd0} : (rows[3] ? {slope[24:0], 3'd0} : 28'd0);

    // -------------------------------------------------------------------------
    // Compressor tree
    // -------------------------------------------------------------------------

    logic [55:0] level1_a;
    logic [55:0] level1_b;
    logic [55:0] level1_run;
    logic [55:0] level2_a;
    logic [55:0] level2_run;
    logic [55:0] level3_a;
    logic [55:0] start_pair;
    logic [55:0] level5_a;
    logic [55:0] end_pair;

    assign level1_a   = compress(booth_row[0], booth_row[1], booth_row[2]);
    assign level1_b   = compress(booth_row[3], booth_row[4], top_x);
    assign level1_run = compress(run_row[0], run_row[1], run_row[2]);
    assign level2_a   = compress(level1_a[27:0], level1_a[55:28], level1_b[27:0]);
    assign level2_run = compress(level1_run[27:0], level1_run[55:28], run_row[3]);
    assign level3_a   = compress(level2_a[27:0], level2_a[55:28], level1_b[55:28]);
    assign start_pair = compress(level3_a[27:0], level3_a[55:28], correction);
    assign level5_a   = compress(start_pair[27:0], start_pair[55:28], level2_run[27:0]);
    assign end_pair   = compress(level5_a[27:0], level5_a[55:28], level2_run[55:28]);

    // -------------------------------------------------------------------------
    // Carry-save register
    // -------------------------------------------------------------------------

    logic        pair_valid;
    logic [1:0]  pair_kind;
    logic        pair_flag;
    logic        pair_left;
    logic [3:0]  pair_start_u;
    logic [4:0]  pair_end_u;
    logic [20:0] pair_inverse_slope;
    logic [55:0] pair_start;
    logic [55:0] pair_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= valid;
        end
    end

    always_ff @(posedge clk) begin
        pair_kind          <= kind;
        pair_flag          <= flag;
        pair_left          <= left;
        pair_start_u       <= start_u;
        pair_end_u         <= end_u;
        pair_inverse_slope <= inverse_slope;
        pair_start         <= start_pair;
        pair_end           <= end_pair;
    end

    // -------------------------------------------------------------------------
    // Queue entry
    // -------------------------------------------------------------------------

    logic [27:0] start_x;
    logic [27:0] end_x;

    assign start_x = pair_start[27:0] + pair_start[55:28];
    assign end_x   = pair_end[27:0] + pair_end[55:28];

    assign push  = pair_valid;
    assign entry = {pair_inverse_slope, pair_end_u, pair_start_u, end_x[27:12], start_x[27:12],
                    pair_left, pair_flag, pair_kind};

endmodule
