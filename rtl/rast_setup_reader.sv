// =============================================================================
// rast_setup_reader.sv    Pass sequencer and broadcast credits
// =============================================================================

module rast_setup_reader #(
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [1:0]       buffer_full,
    input  logic [1:0][11:0] buffer_top,
    input  logic [1:0][9:0]  buffer_count,
    input  logic             hold,

    input  logic [LANES-1:0] lane_ready,
    input  logic [LANES-1:0] bcast_credit,
    input  logic             band_done,
    output logic             band_start_valid,
    output logic [11:0]      band_start_top,

    output logic             issue_valid,
    output logic [1:0]       issue_kind,
    output logic [1:0]       issue_pass,
    output logic             issue_bank,
    output logic [1:0]       read_request,
    output logic [8:0]       read_address
);

    localparam logic [1:0] KIND_EDGE       = 2'd0;
    localparam logic [1:0] KIND_PASS_START = 2'd1;
    localparam logic [1:0] KIND_PASS_END   = 2'd2;
    localparam logic [3:0] LANE_CREDITS    = 4'd8;
    localparam logic [2:0] BAND_CREDITS    = 3'd4;

    typedef enum logic [1:0] {
        READ_IDLE,
        READ_START,
        READ_EDGES,
        READ_END
    } read_state_t;

    // -------------------------------------------------------------------------
    // Link inputs
    // -------------------------------------------------------------------------

    logic [LANES-1:0] lane_ready_q;
    logic [LANES-1:0] credit_return;
    logic             band_done_q;
    logic             lanes_cleared;

    // lane_ready falls again in the clearing pass after a memory test, so
    // the reader follows it rather than keeping its first rise
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_ready_q  <= '0;
            credit_return <= '0;
            band_done_q   <= 1'b0;
            lanes_cleared <= 1'b0;
        end else begin
            lane_ready_q  <= lane_ready;
            credit_return <= bcast_credit;
            band_done_q   <= band_done;
            lanes_cleared <= &lane_ready_q;
        end
    end

    // -------------------------------------------------------------------------
    // Credits
    // -------------------------------------------------------------------------

    logic [LANES-1:0][3:0] lane_credit;
    logic [LANES-1:0]      lane_has_credit;
    logic [2:0]            band_credit;
    logic                  issue;
    logic                  band_start;

    for (genvar k = 0; k < LANES; k++) begin : gen_credit
        assign lane_has_credit[k] = lane_credit[k] != 4'd0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_credit <= {LANES{LANE_CREDITS}};
            band_credit <= BAND_CREDITS;
        end else begin
            for (int k = 0; k < LANES; k++) begin
                lane_credit[k] <= lane_credit[k] - 4'(issue) + 4'(credit_return[k]);
            end
            band_credit <= band_credit - 3'(band_start) + 3'(band_done_q);
        end
    end

    // -------------------------------------------------------------------------
    // Pass sequencer
    // -------------------------------------------------------------------------

    read_state_t state;
    logic [1:0]  pass;
    logic [8:0]  index;
    logic        bank;
    logic [9:0]  band_count;
    logic        last_edge;

    assign band_count = buffer_count[bank];
    assign last_edge  = {1'b0, index} + 10'd1 == band_count;
    assign band_start = state == READ_IDLE && buffer_full[bank] && band_credit != 3'd0 &&
                        lanes_cleared && !hold;
    assign issue      = state != READ_IDLE && &lane_has_credit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= READ_IDLE;
            pass  <= 2'd0;
            index <= 9'd0;
            bank  <= 1'b0;
        end else begin
            case (state)
                READ_IDLE: begin
                    if (band_start) begin
                        state <= READ_START;
                        pass  <= 2'd0;
                    end
                end
                READ_START: begin
                    if (issue) begin
                        index <= 9'd0;
                        if (band_count == 10'd0) begin
                            state <= READ_END;
                        end else begin
                            state <= READ_EDGES;
                        end
                    end
                end
                READ_EDGES: begin
                    if (issue) begin
                        index <= index + 9'd1;
                        if (last_edge) begin
                            state <= READ_END;
                        end
                    end
                end
                default: begin
                    if (issue) begin
                        pass <= pass + 2'd1;
                        if (pass == 2'd3) begin
                            state <= READ_IDLE;
                            bank  <= !bank;
                        end else begin
                            state <= READ_START;
                        end
                    end
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Issue register
    // -------------------------------------------------------------------------

    logic [1:0] kind;

    assign kind = state == READ_START ? KIND_PASS_START :
                  state == READ_EDGES ? KIND_EDGE : KIND_PASS_END;

    // The edge store port registers the request, in step with the issue
    // register
    assign read_request[0] = issue && state == READ_EDGES && !bank;
    assign read_request[1] = issue && state == READ_EDGES && bank;
    assign read_address    = index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid      <= 1'b0;
            band_start_valid <= 1'b0;
        end else begin
            issue_valid      <= issue;
            band_start_valid <= band_start;
        end
    end

    always_ff @(posedge clk) begin
        issue_kind     <= kind;
        issue_pass     <= pass;
        issue_bank     <= bank;
        band_start_top <= buffer_top[bank];
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst_n) begin
            for (int k = 0; k < LANES; k++) begin
                assert (lane_credit[k] <= LANE_CREDITS)
                    else $error("lane %0d broadcast credits above %0d", k, LANE_CREDITS);
                assert (!(issue && lane_credit[k] == 4'd0))
                    else $error("lane %0d broadcast credit underflow", k);
                assert (!(lane_credit[k] == LANE_CREDITS && credit_return[k] && !issue))
                    else $error("lane %0d broadcast credit overflow", k);
            end
            assert (band_credit <= BAND_CREDITS)
                else $error("band credits above %0d", BAND_CREDITS);
            assert (!(band_credit == BAND_CREDITS && band_done_q && !band_start))
                else $error("band credit overflow");
            assert (!(band_credit == 3'd0 && band_start))
                else $error("band started without a band credit");
        end
    end

endmodule
