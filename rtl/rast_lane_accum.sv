// =============================================================================
// rast_lane_accum.sv    Cell accumulator with in-flight forwarding
// =============================================================================

module rast_lane_accum (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        record_valid,
    input  logic [8:0]  record_cell,
    input  logic [4:0]  record_rise,
    input  logic [5:0]  record_offsets,
    input  logic        record_positive,
    input  logic        record_cover_only,
    input  logic [31:0] read_data,
    output logic        write_enable,
    output logic [8:0]  write_address,
    output logic [31:0] write_data,
    output logic        busy,
    output logic        read_data_used
);

    // -------------------------------------------------------------------------
    // Clock gate
    // -------------------------------------------------------------------------

    logic fetch_valid;
    logic merge_valid;
    logic store_valid;
    logic retire_valid;
    logic gate_enable;
    logic gated_clk;

    assign gate_enable = record_valid || fetch_valid || merge_valid || store_valid || retire_valid;

    rast_clock_gate u_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // -------------------------------------------------------------------------
    // Record deltas
    // -------------------------------------------------------------------------

    logic [9:0]         area_magnitude;
    logic signed [10:0] area_delta;
    logic signed [5:0]  cover_delta;

    assign area_magnitude = record_cover_only ? 10'd0 : 10'(record_rise * record_offsets);
    assign area_delta     = record_positive ? $signed({1'b0, area_magnitude}) : -$signed({1'b0, area_magnitude});
    assign cover_delta    = record_positive ? $signed({1'b0, record_rise}) : -$signed({1'b0, record_rise});

    // -------------------------------------------------------------------------
    // Pipeline registers
    // -------------------------------------------------------------------------

    // fetch   read data on its way out of the SRAM
    // merge   read data registered, sum formed
    // store   sum written on port B
    // retire  sum of the write that landed last, for the record three behind
    logic [8:0]         fetch_cell;
    logic signed [10:0] fetch_area;
    logic signed [5:0]  fetch_cover;
    logic [8:0]         merge_cell;
    logic signed [10:0] merge_area;
    logic signed [5:0]  merge_cover;
    logic               merge_near;
    logic               merge_far;
    logic [31:0]        merge_far_sum;
    logic [8:0]         store_cell;
    logic [31:0]        store_sum;
    logic [8:0]         retire_cell;
    logic [31:0]        retire_sum;
    logic [15:0]        area_sum;
    logic [15:0]        cover_sum;

    // Forwarding matches
    logic store_match;
    logic retire_match;

    assign store_match  = store_valid && (fetch_cell == store_cell);
    assign retire_match = retire_valid && (fetch_cell == retire_cell);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid  <= 1'b0;
            merge_valid  <= 1'b0;
            store_valid  <= 1'b0;
            retire_valid <= 1'b0;
        end else begin
            fetch_valid  <= record_valid;
            merge_valid  <= fetch_valid;
            store_valid  <= merge_valid;
            retire_valid <= store_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        fetch_cell    <= record_cell;
        fetch_area    <= area_delta;
        fetch_cover   <= cover_delta;
        merge_cell    <= fetch_cell;
        merge_area    <= fetch_area;
        merge_cover   <= fetch_cover;
        merge_near    <= merge_valid && (fetch_cell == merge_cell);
        merge_far     <= store_match || retire_match;
        merge_far_sum <= store_match ? store_sum : retire_sum;
        store_cell    <= merge_cell;
        store_sum     <= {cover_sum, area_sum};
        retire_cell   <= store_cell;
        retire_sum    <= store_sum;
    end

    // -------------------------------------------------------------------------
    // Add loop
    // -------------------------------------------------------------------------

    // The sum of the record one ahead is still in store_sum and closes the
    // one-cycle loop; older sums were chosen a cycle earlier.
    logic [31:0] older_sum;
    logic [31:0] base_sum;

    assign older_sum = merge_far ? merge_far_sum : read_data;
    assign base_sum  = merge_near ? store_sum : older_sum;
    assign area_sum  = base_sum[15:0] + 16'(merge_area);
    assign cover_sum = base_sum[31:16] + 16'(merge_cover);

    // -------------------------------------------------------------------------
    // Write port and status
    // -------------------------------------------------------------------------

    assign write_enable   = store_valid;
    assign write_address  = store_cell;
    assign write_data     = store_sum;
    assign busy           = fetch_valid || merge_valid || store_valid;
    assign read_data_used = merge_valid && !merge_near && !merge_far;

endmodule
