// =============================================================================
// rast_regs.sv    Core-side configuration, counters and memory test status
// =============================================================================

module rast_regs #(
    parameter int SRAMS = 10
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   request,
    input  logic [4:0]             request_index,
    input  logic                   request_write,
    input  logic                   request_data,
    output logic                   acknowledge,
    output logic                   refused,
    output logic [31:0]            read_data,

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

    localparam logic [4:0] INDEX_CONFIG          = 5'd2;
    localparam logic [4:0] INDEX_COUNTER_CLEAR   = 5'd3;
    localparam logic [4:0] INDEX_BANDS_IN        = 5'd4;
    localparam logic [4:0] INDEX_EDGES_STORED    = 5'd5;
    localparam logic [4:0] INDEX_EDGES_DROPPED   = 5'd6;
    localparam logic [4:0] INDEX_RECORDS_SKIPPED = 5'd7;
    localparam logic [4:0] INDEX_BANDS_OUT       = 5'd8;
    localparam logic [4:0] INDEX_SPANS_OUT       = 5'd9;
    localparam logic [4:0] INDEX_MBIST_CONTROL   = 5'd10;
    localparam logic [4:0] INDEX_MBIST_STATUS    = 5'd11;
    localparam int         INDEX_MBIST_FAIL      = 12;

    // -------------------------------------------------------------------------
    // Handshake
    // -------------------------------------------------------------------------

    // The request index and data are held by the APB side from before the
    // request rises until after the acknowledge falls. The acknowledge of a
    // memory test start waits for the controller's verdict, which it carries
    // in refused.
    logic access;
    logic clear;
    logic start;
    logic waiting;

    assign access = request && !acknowledge && !waiting;
    assign clear  = access && request_write && request_index == INDEX_COUNTER_CLEAR &&
                    request_data;
    assign start  = access && request_write && request_index == INDEX_MBIST_CONTROL &&
                    request_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            waiting     <= 1'b0;
            mbist_start <= 1'b0;
        end else begin
            acknowledge <= request && !start && !(waiting && !mbist_start_done);
            waiting     <= start || (waiting && !mbist_start_done);
            mbist_start <= start;
        end
    end

    // Held without reset, as the read data is
    always_ff @(posedge clk) begin
        if (access) begin
            refused <= 1'b0;
        end else if (waiting && mbist_start_done) begin
            refused <= mbist_start_refused;
        end
    end

    // -------------------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_rule <= 1'b0;
        end else if (access && request_write && request_index == INDEX_CONFIG) begin
            fill_rule <= request_data;
        end
    end

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    logic [31:0] bands_in;
    logic [31:0] edges_stored;
    logic [31:0] edges_dropped;
    logic [31:0] records_skipped;
    logic [31:0] bands_out;
    logic [31:0] spans_out;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bands_in        <= 32'd0;
            edges_stored    <= 32'd0;
            edges_dropped   <= 32'd0;
            records_skipped <= 32'd0;
            bands_out       <= 32'd0;
            spans_out       <= 32'd0;
        end else if (clear) begin
            bands_in        <= 32'd0;
            edges_stored    <= 32'd0;
            edges_dropped   <= 32'd0;
            records_skipped <= 32'd0;
            bands_out       <= 32'd0;
            spans_out       <= 32'd0;
        end else begin
            bands_in        <= bands_in + 32'(band_in_pulse);
            edges_stored    <= edges_stored + 32'(edge_stored_pulse);
            edges_dropped   <= edges_dropped + 32'(edge_dropped_pulse);
            records_skipped <= records_skipped + 32'(record_skipped_pulse);
            bands_out       <= bands_out + 32'(band_out_pulse);
            spans_out       <= spans_out + 32'(span_count);
        end
    end

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------

    // First failing read of the SRAM that the index selects, zero until it
    // has failed
    logic        record_failed;
    logic [12:0] record_fields;
    logic [12:0] record_shown;

    always_comb begin
        record_failed = 1'b0;
        record_fields = '0;
        for (int n = 0; n < SRAMS; n++) begin
            if (request_index == 5'(INDEX_MBIST_FAIL + n)) begin
                record_failed = mbist_failed[n];
                record_fields = mbist_record[n];
            end
        end
    end

    assign record_shown = {13{record_failed}} & record_fields;

    // Held without reset, so that a core reset never changes it while the APB
    // side samples it
    always_ff @(posedge clk) begin
        if (access && !request_write) begin
            case (request_index)
                INDEX_CONFIG:          read_data <= {31'd0, fill_rule};
                INDEX_BANDS_IN:        read_data <= bands_in;
                INDEX_EDGES_STORED:    read_data <= edges_stored;
                INDEX_EDGES_DROPPED:   read_data <= edges_dropped;
                INDEX_RECORDS_SKIPPED: read_data <= records_skipped;
                INDEX_BANDS_OUT:       read_data <= bands_out;
                INDEX_SPANS_OUT:       read_data <= spans_out;
                INDEX_MBIST_STATUS:    read_data <= 32'({mbist_failed, mbist_done, mbist_busy});
                default:               read_data <= {record_failed, 15'd0, record_shown[12:9], 3'd0,
                                                     record_shown[8:0]};
            endcase
        end
    end

endmodule
