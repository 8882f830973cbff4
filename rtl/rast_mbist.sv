// =============================================================================
// rast_mbist.sv    Memory test controller, March C- over every SRAM
// =============================================================================

module rast_mbist #(
    parameter  int LANES = 4,
    localparam int SRAMS = 2 + 2 * LANES
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic                   start,
    output logic                   start_done,
    output logic                   start_refused,

    output logic                   hold,
    input  logic                   setup_idle,
    input  logic [LANES-1:0]       lane_idle,
    input  logic                   merge_idle,

    output logic                   operation_enable,
    output logic                   operation_read,
    output logic                   operation_write,
    output logic                   operation_value,
    output logic                   operation_background,
    output logic [8:0]             operation_address,
    output logic                   clear_request,
    input  logic [SRAMS-1:0]       fail,

    output logic                   busy,
    output logic                   done,
    output logic [SRAMS-1:0]       failed,
    output logic [SRAMS-1:0][12:0] record
);

    localparam logic [2:0] ELEMENT_FIRST = 3'd0;
    localparam logic [2:0] ELEMENT_LAST  = 3'd5;
    localparam logic [2:0] ELEMENT_TAIL  = 3'd6;

    // -------------------------------------------------------------------------
    // Idle inputs
    // -------------------------------------------------------------------------

    logic             setup_idle_q;
    logic [LANES-1:0] lane_idle_q;
    logic             merge_idle_q;
    logic             core_idle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_idle_q <= 1'b0;
            lane_idle_q  <= '0;
            merge_idle_q <= 1'b0;
        end else begin
            setup_idle_q <= setup_idle;
            lane_idle_q  <= lane_idle;
            merge_idle_q <= merge_idle;
        end
    end

    assign core_idle = setup_idle_q && &lane_idle_q && merge_idle_q;

    // -------------------------------------------------------------------------
    // Start judgment
    // -------------------------------------------------------------------------

    // The hold rises in the cycle after the start, and the setup's copy of it
    // masks edge_ready one cycle later. A record taken in the first cycle of
    // the hold passes the setup's idle register and this block's copy, and
    // judge[2] sees it. A start during a test is refused at once, so that the
    // end of a test never meets a judgment.
    logic [2:0] judge;
    logic       accept;
    logic       finishing;

    assign accept = judge[2] && core_idle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            judge         <= 3'b000;
            start_done    <= 1'b0;
            start_refused <= 1'b0;
            hold          <= 1'b0;
        end else begin
            judge         <= {judge[1:0], start && !busy};
            start_done    <= (start && busy) || judge[2];
            start_refused <= (start && busy) || (judge[2] && !core_idle);
            hold          <= (start && !busy) || judge[0] || judge[1] || accept || (busy && !finishing);
        end
    end

    // -------------------------------------------------------------------------
    // Status
    // -------------------------------------------------------------------------

    logic [SRAMS-1:0] take;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy   <= 1'b0;
            done   <= 1'b0;
            failed <= '0;
        end else begin
            if (accept) begin
                busy   <= 1'b1;
                done   <= 1'b0;
                failed <= '0;
            end else begin
                failed <= failed | take;
                if (finishing) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Clock gate
    // -------------------------------------------------------------------------

    logic sequence_clk;

    rast_clock_gate u_sequence_gate (
        .clk       (clk),
        .enable    (busy || accept),
        .scan_en   (scan_en),
        .gated_clk (sequence_clk)
    );

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------

    // Elements 1 to 4 read and then write each address, with phase 0 for the
    // read. Element 6 is the tail of nine cycles that waits for the last
    // fail bits, and its end returns every field to zero for the next test.
    logic       background;
    logic [2:0] element;
    logic [8:0] address;
    logic       phase;
    logic       two_operations;
    logic       descending;
    logic       address_step;
    logic       element_end;
    logic       tail;

    assign two_operations = element != ELEMENT_FIRST && element < ELEMENT_LAST;
    assign descending     = element == 3'd3 || element == 3'd4;
    assign tail           = element == ELEMENT_TAIL;
    assign address_step   = busy && (!two_operations || phase);
    assign element_end    = address_step && (tail ? address[3] : &address);
    assign finishing      = tail && address[3];

    always_ff @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            background <= 1'b0;
            element    <= ELEMENT_FIRST;
            address    <= 9'd0;
            phase      <= 1'b0;
        end else begin
            phase   <= phase ^ (busy && two_operations);
            address <= finishing ? 9'd0 : address + 9'(address_step);
            if (element_end) begin
                if (tail) begin
                    background <= 1'b0;
                    element    <= ELEMENT_FIRST;
                end else if (element == ELEMENT_LAST && !background) begin
                    background <= 1'b1;
                    element    <= ELEMENT_FIRST;
                end else begin
                    element    <= element + 3'd1;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Operation register
    // -------------------------------------------------------------------------

    // The enable is high one cycle before the first operation and one cycle
    // after the last. The lane clear leaves here so that the lanes' first
    // zero is written in the cycle that DONE rises.
    logic [2:0] operation_element;

    always_ff @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            operation_enable <= 1'b0;
            operation_read   <= 1'b0;
            operation_write  <= 1'b0;
            clear_request    <= 1'b0;
        end else begin
            operation_enable <= accept || (busy && !(tail && address[3:0] != 4'd0));
            operation_read   <= busy && (element == ELEMENT_LAST || (two_operations && !phase));
            operation_write  <= busy && (element == ELEMENT_FIRST || (two_operations && phase));
            clear_request    <= tail && address[3:0] == 4'd5;
        end
    end

    // Elements 1 and 3 read 0 and write 1, elements 2 and 4 the reverse
    always_ff @(posedge sequence_clk) begin
        operation_value      <= two_operations && (phase ^ !element[0]);
        operation_background <= background;
        operation_address    <= address ^ {9{descending}};
        operation_element    <= element;
    end

    // -------------------------------------------------------------------------
    // Operation delay line
    // -------------------------------------------------------------------------

    // A fail bit arrives six cycles after its read left the operation
    // register, and only a read can raise it
    localparam int DELAY = 6;

    logic [DELAY-1:0] delay_read;
    logic [12:0]      delay_data [DELAY];

    always_ff @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_read <= '0;
        end else begin
            delay_read <= {delay_read[DELAY-2:0], operation_read};
        end
    end

    always_ff @(posedge sequence_clk) begin
        delay_data[0] <= {operation_background, operation_element, operation_address};
        for (int s = 1; s < DELAY; s++) begin
            delay_data[s] <= delay_data[s-1];
        end
    end

    // -------------------------------------------------------------------------
    // Fail return and first-fail records
    // -------------------------------------------------------------------------

    logic [SRAMS-1:0] fail_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_q <= '0;
        end else begin
            fail_q <= fail;
        end
    end

    assign take = fail_q & {SRAMS{delay_read[DELAY-1]}} & ~failed;

    // A record loads once per test and is read through its fail bit, so it
    // needs neither a reset nor a clear at the start
    for (genvar n = 0; n < SRAMS; n++) begin : gen_record
        logic        record_clk;
        logic [12:0] first_fail;

        rast_clock_gate u_record_gate (
            .clk       (clk),
            .enable    (take[n]),
            .scan_en   (scan_en),
            .gated_clk (record_clk)
        );

        always_ff @(posedge record_clk) begin
            first_fail <= delay_data[DELAY-1];
        end

        assign record[n] = first_fail;
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(operation_read && operation_write))
                else $error("rast_mbist: read and write in one operation");
            assert (!((operation_read || operation_write) && !operation_enable))
                else $error("rast_mbist: operation outside the enable");
            assert (!(start && (|judge || start_done)))
                else $error("rast_mbist: start during a judgment");
            assert (!(accept && busy))
                else $error("rast_mbist: start accepted during a test");
        end
    end

endmodule
