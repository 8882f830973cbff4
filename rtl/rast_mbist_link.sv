// =============================================================================
// rast_mbist_link.sv    Memory test registers beside a pair of SRAMs
// =============================================================================

module rast_mbist_link (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       operation_enable,
    input  logic       operation_read,
    input  logic       operation_write,
    input  logic       operation_value,
    input  logic       operation_background,
    input  logic [8:0] operation_address,
    input  logic       clear_request,

    output logic       bist_enable,
    output logic       bist_read,
    output logic       bist_write,
    output logic [8:0] bist_address,
    output logic       bist_even,
    output logic       bist_odd,
    output logic       capture_strobe,
    output logic       check_restart,
    output logic       check_strobe,
    output logic       check_even,
    output logic       check_odd,
    input  logic [1:0] check_fail,

    output logic [1:0] fail,
    output logic       lane_clear
);

    // -------------------------------------------------------------------------
    // Macro pins
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable   <= 1'b0;
            bist_read     <= 1'b0;
            bist_write    <= 1'b0;
            check_restart <= 1'b0;
        end else begin
            bist_enable   <= operation_enable;
            bist_read     <= operation_read;
            bist_write    <= operation_write;
            check_restart <= operation_enable && !bist_enable;
        end
    end

    // Even bits carry the value, odd bits the value XOR the background
    always_ff @(posedge clk) begin
        bist_address <= operation_address;
        bist_even    <= operation_value;
        bist_odd     <= operation_value ^ operation_background;
    end

    // -------------------------------------------------------------------------
    // Strobe and expected word delays
    // -------------------------------------------------------------------------

    // capture_strobe opens the edge SRAMs' capture gates in the DOUT cycle,
    // and the checkers compare in the cycle after
    logic expect_even;
    logic expect_odd;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_strobe <= 1'b0;
            check_strobe   <= 1'b0;
        end else begin
            capture_strobe <= bist_read;
            check_strobe   <= capture_strobe;
        end
    end

    always_ff @(posedge clk) begin
        expect_even <= bist_even;
        expect_odd  <= bist_odd;
        check_even  <= expect_even;
        check_odd   <= expect_odd;
    end

    // -------------------------------------------------------------------------
    // Fail return and lane clear
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail       <= 2'b00;
            lane_clear <= 1'b0;
        end else begin
            fail       <= check_fail;
            lane_clear <= clear_request;
        end
    end

endmodule
