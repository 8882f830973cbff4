// =============================================================================
// rast_lane_spans.sv    Span queue and credit link to the merger
// =============================================================================

module rast_lane_spans #(
    parameter int QUEUE_DEPTH = 5
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             push,
    input  logic [27:0]                      push_item,
    output logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count,
    input  logic                             span_item_credit,
    output logic                             span_item_valid,
    output logic                             span_item_end,
    output logic [8:0]                       span_item_x,
    output logic [9:0]                       span_item_length,
    output logic [7:0]                       span_item_coverage
);

    localparam logic [3:0] CREDITS = 4'd8;

    // -------------------------------------------------------------------------
    // Span queue
    // -------------------------------------------------------------------------

    logic [27:0] head;
    logic        empty;
    logic        send;

    rast_lane_fifo #(
        .WIDTH (28),
        .DEPTH (QUEUE_DEPTH)
    ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (push),
        .push_data (push_item),
        .pop       (send),
        .head      (head),
        .empty     (empty),
        .count     (queue_count)
    );

    // -------------------------------------------------------------------------
    // Credits
    // -------------------------------------------------------------------------

    logic       credit_return;
    logic [3:0] credits;

    assign send = !empty && (credits != 4'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_return <= 1'b0;
            credits       <= CREDITS;
        end else begin
            credit_return <= span_item_credit;
            if (send && !credit_return) begin
                credits <= credits - 4'd1;
            end else if (credit_return && !send) begin
                credits <= credits + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(credit_return && !send && (credits == CREDITS)))
                else $error("rast_lane_spans: span credit overflow");
            assert (!(send && (credits == 4'd0)))
                else $error("rast_lane_spans: span credit underflow");
        end
    end

    // -------------------------------------------------------------------------
    // Output register
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            span_item_valid    <= 1'b0;
            span_item_end      <= 1'b0;
            span_item_x        <= 9'd0;
            span_item_length   <= 10'd0;
            span_item_coverage <= 8'd0;
        end else begin
            span_item_valid    <= send;
            span_item_end      <= send && head[27];
            span_item_x        <= send ? head[26:18] : 9'd0;
            span_item_length   <= send ? head[17:8] : 10'd0;
            span_item_coverage <= send ? head[7:0] : 8'd0;
        end
    end

endmodule
