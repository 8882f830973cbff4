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

    output logic [1:0]            span_count
);

    localparam int BAND_ROWS = 4 * LANES;

    // -------------------------------------------------------------------------
    // Clock gate
    // -------------------------------------------------------------------------

    // The queues are written straight from the links, so the raw valids open
    // the gate in the cycle of the write
    logic             merge_clk;
    logic             merge_enable;
    logic [LANES-1:0] queue_empty;

    assign merge_enable = |span_item_valid || band_start_valid || !(&queue_empty) || span_valid;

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
    logic [LANES-1:0][27:0] queue_head;
    logic                   band_pop;
    logic                   band_queue_empty;
    logic [11:0]            band_top;

    for (genvar k = 0; k < LANES; k++) begin : gen_queue
        rast_merge_queue #(
            .WIDTH         (28),
            .ADDRESS_WIDTH (3)
        ) u_queue (
            .clk       (merge_clk),
            .rst_n     (rst_n),
            .push      (span_item_valid[k]),
            .push_data ({span_item_end[k], span_item_x[k], span_item_length[k],
                         span_item_coverage[k]}),
            .pop       (queue_pop[k]),
            .empty     (queue_empty[k]),
            .head      (queue_head[k])
        );
    end

    rast_merge_queue #(
        .WIDTH         (12),
        .ADDRESS_WIDTH (2)
    ) u_band_queue (
        .clk       (merge_clk),
        .rst_n     (rst_n),
        .push      (band_start_valid),
        .push_data (band_start_top),
        .pop       (band_pop),
        .empty     (band_queue_empty),
        .head      (band_top)
    );

    // -------------------------------------------------------------------------
    // Row sequencer
    // -------------------------------------------------------------------------

    logic [4:0]  row;
    logic [2:0]  lane;
    logic [27:0] item;
    logic        item_valid;
    logic        item_end;
    logic        last_row;
    logic        band_end;
    logic [1:0]  hold_valid;
    logic        flush;
    logic        take;

    assign item       = queue_head[lane];
    assign item_valid = !band_queue_empty && !queue_empty[lane];
    assign item_end   = item[27];
    assign last_row   = row == 5'(BAND_ROWS - 1);
    assign band_end   = item_end && last_row;

    // A full beat waits for the next span or the band's end, which decides
    // its span_last. Beats move on only into an empty output register, which
    // keeps span_ready off the queues and still passes one span per cycle.
    assign flush     = band_end || (!item_end && hold_valid[1]);
    assign take      = item_valid && !(flush && span_valid);
    assign band_pop  = take && band_end;

    for (genvar k = 0; k < LANES; k++) begin : gen_pop
        assign queue_pop[k] = take && lane == k;
    end

    always_ff @(posedge merge_clk or negedge rst_n) begin
        if (!rst_n) begin
            row  <= 5'd0;
            lane <= 3'd0;
        end else if (take && item_end) begin
            if (last_row) begin
                row  <= 5'd0;
                lane <= 3'd0;
            end else begin
                row  <= row + 5'd1;
                lane <= lane == 3'(LANES - 1) ? 3'd0 : lane + 3'd1;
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

    logic [63:0] slot0;
    logic [63:0] slot1;

    assign slot0 = hold_valid[0] ? {1'b1, 24'd0, hold_span0} : 64'd0;
    assign slot1 = hold_valid[1] ? {1'b1, 24'd0, hold_span1} : 64'd0;

    always_ff @(posedge merge_clk or negedge rst_n) begin
        if (!rst_n) begin
            span_valid <= 1'b0;
            span_last  <= 1'b0;
            span_data  <= '0;
        end else if (take && flush) begin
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

endmodule
