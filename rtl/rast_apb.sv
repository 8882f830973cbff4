// =============================================================================
// rast_apb.sv    APB slave and clock-crossing register access
// =============================================================================

module rast_apb #(
    parameter int       SRAMS     = 10,
    parameter bit [7:0] METAL_REV = 8'h00
) (
    input  logic                   pclk,
    input  logic                   apb_rst_n,
    input  logic                   clk,
    input  logic                   core_rst_n,
    input  logic                   rst_n,

    input  logic                   apb_psel,
    input  logic                   apb_penable,
    input  logic                   apb_pwrite,
    input  logic [11:0]            apb_paddr,
    input  logic [31:0]            apb_pwdata,
    output logic [31:0]            apb_prdata,
    output logic                   apb_pready,
    output logic                   apb_pslverr,

    input  logic                   band_in_pulse,
    input  logic                   edge_stored_pulse,
    input  logic                   edge_dropped_pulse,
    input  logic                   record_skipped_pulse,
    input  logic                   band_out_pulse,
    input  logic [1:0]             span_count,

    output logic                   fill_rule,

    output logic                   mbist_start,
    input  logic                   mbist_start_done,
    input  logic                   mbist_start_refused,
    input  logic                   mbist_busy,
    input  logic                   mbist_done,
    input  logic [SRAMS-1:0]       mbist_failed,
    input  logic [SRAMS-1:0][12:0] mbist_record
);

    localparam logic [31:0] BLOCK_ID        = 32'h4D52_0102;
    localparam logic [9:0]  INDEX_STATUS    = 10'd1;
    localparam logic [9:0]  INDEX_CONFIG    = 10'd2;
    localparam logic [9:0]  INDEX_CLEAR     = 10'd3;
    localparam logic [9:0]  INDEX_CONTROL   = 10'd10;
    localparam logic [9:0]  INDEX_LAST      = 10'(11 + SRAMS);
    localparam logic [9:0]  INDEX_METAL_REV = INDEX_LAST + 10'd1;

    typedef enum logic [1:0] {
        APB_IDLE,
        APB_WAIT,
        APB_REQUEST
    } apb_state_t;

    // -------------------------------------------------------------------------
    // Crossings
    // -------------------------------------------------------------------------

    logic        core_running;
    logic        request;
    logic        request_core;
    logic        acknowledge;
    logic        acknowledge_synced;
    logic [4:0]  request_index;
    logic        request_write;
    logic        request_data;
    logic        refused;
    logic [31:0] read_data;

    // The core reset level reaches the state machine through a plain
    // synchronizer, so that every pclk flop sees it change at one edge. An
    // asynchronously asserted status could split a transfer between an error
    // response and a request. The synchronizer has no reset: it follows rst_n
    // through an APB reset, so that the APB side never takes the core for
    // running while rst_n is low (plan section 5).
    logic core_in_reset;

    rast_sync_free u_core_state_sync (
        .clk (pclk),
        .d   (!rst_n),
        .q   (core_in_reset)
    );

    assign core_running = !core_in_reset;

    rast_sync u_request_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (request_core)
    );

    // The acknowledge follows the core through an APB reset in the same way,
    // so that a handshake cut by presetn is seen to settle before a new one
    rast_sync_free u_acknowledge_sync (
        .clk (pclk),
        .d   (acknowledge),
        .q   (acknowledge_synced)
    );

    rast_regs #(
        .SRAMS (SRAMS)
    ) u_regs (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .request              (request_core),
        .request_index        (request_index),
        .request_write        (request_write),
        .request_data         (request_data),
        .acknowledge          (acknowledge),
        .refused              (refused),
        .read_data            (read_data),
        .band_in_pulse        (band_in_pulse),
        .edge_stored_pulse    (edge_stored_pulse),
        .edge_dropped_pulse   (edge_dropped_pulse),
        .record_skipped_pulse (record_skipped_pulse),
        .band_out_pulse       (band_out_pulse),
        .span_count           (span_count),
        .fill_rule            (fill_rule),
        .mbist_start          (mbist_start),
        .mbist_start_done     (mbist_start_done),
        .mbist_start_refused  (mbist_start_refused),
        .mbist_busy           (mbist_busy),
        .mbist_done           (mbist_done),
        .mbist_failed         (mbist_failed),
        .mbist_record         (mbist_record)
    );

    // -------------------------------------------------------------------------
    // Address decode
    // -------------------------------------------------------------------------

    // The metal revision, each bit from its own pair of tie cells
    logic [7:0]  metal_rev;

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_metal_rev
        rast_rev_bit #(
            .VALUE (METAL_REV[bit_index])
        ) u_bit (
            .q (metal_rev[bit_index])
        );
    end

    logic [9:0]  index;
    logic        transfer_start;
    logic        core_register;
    logic        access_error;
    logic [31:0] local_data;

    // A transfer whose setup phase fell into the APB reset starts in its
    // access phase, one wait state late
    assign index          = apb_paddr[11:2];
    assign transfer_start = apb_psel && !apb_pready;
    assign core_register  = index >= INDEX_CONFIG && index <= INDEX_LAST;
    assign access_error   = index > INDEX_METAL_REV ||
                            (apb_pwrite && index != INDEX_CONFIG && index != INDEX_CLEAR &&
                             index != INDEX_CONTROL) ||
                            (!apb_pwrite && (index == INDEX_CLEAR || index == INDEX_CONTROL)) ||
                            (core_register && !core_running);
    assign local_data     = index == INDEX_METAL_REV ? {24'd0, metal_rev} :
                            index == INDEX_STATUS    ? {31'd0, !core_running} : BLOCK_ID;

    // -------------------------------------------------------------------------
    // Transfer control
    // -------------------------------------------------------------------------

    // A new request waits for the acknowledge of the last one to fall, so a
    // handshake cut by either reset settles before the held index changes
    apb_state_t state;
    logic       start_request;

    always_comb begin
        start_request = 1'b0;
        case (state)
            APB_IDLE: start_request = transfer_start && !access_error && core_register &&
                                      !acknowledge_synced;
            APB_WAIT: start_request = core_running && !acknowledge_synced;
            default:  start_request = 1'b0;
        endcase
    end

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            state       <= APB_IDLE;
            request     <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= 32'd0;
        end else begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            if (start_request) begin
                request <= 1'b1;
                state   <= APB_REQUEST;
            end
            case (state)
                APB_IDLE: begin
                    if (transfer_start) begin
                        if (access_error) begin
                            apb_pready  <= 1'b1;
                            apb_pslverr <= 1'b1;
                            apb_prdata  <= 32'd0;
                        end else if (!core_register) begin
                            apb_pready  <= 1'b1;
                            apb_prdata  <= local_data;
                        end else if (acknowledge_synced) begin
                            state <= APB_WAIT;
                        end
                    end
                end
                APB_WAIT: begin
                    if (!core_running) begin
                        apb_pready  <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata  <= 32'd0;
                        state       <= APB_IDLE;
                    end
                end
                default: begin
                    if (!core_running) begin
                        apb_pready  <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata  <= 32'd0;
                        request     <= 1'b0;
                        state       <= APB_IDLE;
                    end else if (acknowledge_synced) begin
                        apb_pready  <= 1'b1;
                        apb_pslverr <= refused;
                        apb_prdata  <= request_write ? 32'd0 : read_data;
                        request     <= 1'b0;
                        state       <= APB_IDLE;
                    end
                end
            endcase
        end
    end

    // Request payload, not cleared by presetn, changes only while idle
    always_ff @(posedge pclk) begin
        if (start_request) begin
            request_index <= apb_paddr[6:2];
            request_write <= apb_pwrite;
            request_data  <= apb_pwdata[0];
        end
    end

endmodule
