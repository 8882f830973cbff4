// =============================================================================
// rast_merge.sv    Span merger, row order and two-span beats
// =============================================================================

module rast_merge #(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic [LANES-1:0]      span_item_valid,
    input  logic [LANES-1:0]      span_item_end,
    input  logic [LANES-1:0][8:0] span_item_x,
    input  logic [LANES-1:0][9:0] span_item_length,
    input  logic [LANES-1:0][7:0] span_item_coverage,
    output logic [LANES-1:0]      span_item_credit,

    input  logic                  band_start_valid,
    input  logic [11:0]           band_start_top,
    output logic                  band_done,

    output logic                  span_valid,
    input  logic                  span_ready,
    output logic                  span_last,
    output logic [127:0]          span_data,

    output logic [1:0]            span_count,
    output logic                  idle
);

    localparam int BAND_ROWS = 4 * LANES;

    // -------------------------------------------------------------------------
    // Clock gate
    // -------------------------------------------------------------------------

    // The queues are written straight from the links, so the raw valids open
    // the gate in the cycle of the write
    logic             merge_clk;
    logic             merge_enable;
    logic [LANES-1:0] head_valid;
    logic [LANES-1:0] queue_stored;
    logic             band_valid;
    logic             band_stored;

    assign merge_enable = |span_item_valid || band_start_valid || |head_valid || |queue_stored ||
                          (band_stored && !band_valid) || span_valid;

    rast_clock_gate u_merge_gate (
        .clk       (clk),
        .enable    (merge_enable),
        .scan_en   (scan_en),
        .gated_clk (merge_clk)
    );

    // -------------------------------------------------------------------------
    // Lane and band queues
    // -------------------------------------------------------------------------

    logic [LANES-1:0]       queue_pop;
    logic [LANES-1:0][27:0] head;
    logic                   band_pop;
    logic [11:0]            band_top;

    for (genvar k = 0; k < LANES; k++) begin : gen_queue
        rast_merge_queue #(
            .WIDTH (28),
            .DEPTH (8)
        ) u_queue (
            .clk        (merge_clk),
            .rst_n      (rst_n),
            .push       (span_item_valid[k]),
            .push_data  ({span_item_end[k], span_item_x[k], span_item_length[k],
                          span_item_coverage[k]}),
            .pop        (queue_pop[k]),
            .head_valid (head_valid[k]),
            .head       (head[k]),
            .stored     (queue_stored[k])
        );
    end

    rast_merge_queue #(
        .WIDTH (12),
        .DEPTH (4)
    ) u_band_queue (
        .clk        (merge_clk),
        .rst_n      (rst_n),
        .push       (band_start_valid),
        .push_data  (band_start_top),
        .pop        (band_pop),
        .head_valid (band_valid),
        .head       (band_top),
        .stored     (band_stored)
    );

    // -------------------------------------------------------------------------
    // Row sequencer
    // -------------------------------------------------------------------------

    // The current lane is held in two copies, one for the take decision and
    // one for the 28-bit head select, kept apart in synthesis
    localparam int LANE_WIDTH = $clog2(LANES);

    logic [4:0]                 row;
    logic                       last_row;
    logic [1:0][LANE_WIDTH-1:0] lane;
    logic [LANE_WIDTH-1:0]      next_lane;
    logic [LANES-1:0]           lane_control;
    logic [LANES-1:0]           lane_data;
    logic [LANES-1:0]           head_end;
    logic [27:0]                item;
    logic                       item_valid;
    logic                       item_end;
    logic                       band_end;
    logic [1:0]                 hold_valid;
    logic                       flush;
    logic                       take;

    for (genvar k = 0; k < LANES; k++) begin : gen_lane_decode
        assign lane_control[k] = lane[0] == LANE_WIDTH'(k);
        assign lane_data[k]    = lane[1] == LANE_WIDTH'(k);
        assign head_end[k]     = head[k][27];
    end

    always_comb begin
        item = '0;
        for (int k = 0; k < LANES; k++) begin
            item = item | ({28{lane_data[k]}} & head[k]);
        end
    end

    // The take decision reads only registers, the queue heads among them
    assign item_valid = band_valid && |(head_valid & lane_control);
    assign item_end   = |(head_end & lane_control);
    assign band_end   = item_end && last_row;

    // A full beat waits for the next span or the band's end, which decides
    // its span_last. Beats move on only into an empty output register, which
    // keeps span_ready off the queues and still passes one span per cycle.
    assign flush     = band_end || (!item_end && hold_valid[1]);
    assign take      = item_valid && !(flush && span_valid);
    assign band_pop  = take && band_end;
    assign queue_pop = {LANES{take}} & lane_control;
    assign next_lane = last_row || lane[0] == LANE_WIDTH'(LANES - 1) ? '0 : lane[0] + 1'b1;

    always_ff @(posedge merge_clk or negedge rst_n) begin
        if (!rst_n) begin
            row      <= 5'd0;
            last_row <= 1'b0;
        end else if (take && item_end) begin
            if (last_row) begin
                row      <= 5'd0;
                last_row <= 1'b0;
            end else begin
                row      <= row + 5'd1;
                last_row <= row == 5'(BAND_ROWS - 2);
            end
        end
    end

    for (genvar c = 0; c < 2; c++) begin : gen_lane_copy
        (* keep *)
        always_ff @(posedge merge_clk or negedge rst_n) begin
            if (!rst_n) begin
                lane[c] <= '0;
            end else if (take && item_end) begin
                lane[c] <= next_lane;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Two-span packer
    // -------------------------------------------------------------------------

    logic [38:0] span_entry;
    logic [38:0] hold_span0;
    logic [38:0] hold_span1;
    logic [11:0] row_field;

    assign row_field  = band_top + 12'(row);
    assign span_entry = {row_field, item[26:0]};

    always_ff @(posedge merge_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 2'b00;
        end else if (take) begin
            if (band_end) begin
                hold_valid <= 2'b00;
            end else if (!item_end) begin
                hold_valid <= hold_valid[0] && !hold_valid[1] ? 2'b11 : 2'b01;
            end
        end
    end

    always_ff @(posedge merge_clk) begin
        if (take && !item_end) begin
            if (hold_valid[0] && !hold_valid[1]) begin
                hold_span1 <= span_entry;
            end else begin
                hold_span0 <= span_entry;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Output register
    // -------------------------------------------------------------------------

    // take && flush, written without the stall term of take
    logic        load;
    logic [63:0] slot0;
    logic [63:0] slot1;

    assign load  = item_valid && flush && !span_valid;
    assign slot0 = hold_valid[0] ? {1'b1, 24'd0, hold_span0} : 64'd0;
    assign slot1 = hold_valid[1] ? {1'b1, 24'd0, hold_span1} : 64'd0;

    always_ff @(posedge merge_clk or negedge rst_n) begin
        if (!rst_n) begin
            span_valid <= 1'b0;
            span_last  <= 1'b0;
            span_data  <= '0;
        end else if (load) begin
            span_valid <= 1'b1;
            span_last  <= band_end;
            span_data  <= {slot1, slot0};
        end else if (span_ready) begin
            span_valid <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Credits and events
    // -------------------------------------------------------------------------

    logic beat_taken;

    assign beat_taken = span_valid && span_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            span_item_credit <= '0;
            band_done        <= 1'b0;
            span_count       <= 2'd0;
        end else begin
            span_item_credit <= queue_pop;
            band_done        <= beat_taken && span_last;
            span_count       <= beat_taken ? 2'(span_data[63]) + 2'(span_data[127]) : 2'd0;
        end
    end

    // -------------------------------------------------------------------------
    // Idle for the memory test
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b0;
        end else begin
            idle <= !(|head_valid || |queue_stored || band_valid || band_stored || span_valid);
        end
    end

endmodule
