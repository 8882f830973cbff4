// =============================================================================
// rast_regs.sv    Core-side configuration and counters
// =============================================================================

module rast_regs (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        request,
    input  logic [3:0]  request_index,
    input  logic        request_write,
    input  logic        request_data,
    output logic        acknowledge,
    output logic [31:0] read_data,

    input  logic        band_in_pulse,
    input  logic        edge_stored_pulse,
    input  logic        edge_dropped_pulse,
    input  logic        record_skipped_pulse,
    input  logic        band_out_pulse,
    input  logic [1:0]  span_count,

    output logic        fill_rule
);

    localparam logic [3:0] INDEX_CONFIG          = 4'd2;
    localparam logic [3:0] INDEX_COUNTER_CLEAR   = 4'd3;
    localparam logic [3:0] INDEX_BANDS_IN        = 4'd4;
    localparam logic [3:0] INDEX_EDGES_STORED    = 4'd5;
    localparam logic [3:0] INDEX_EDGES_DROPPED   = 4'd6;
    localparam logic [3:0] INDEX_RECORDS_SKIPPED = 4'd7;
    localparam logic [3:0] INDEX_BANDS_OUT       = 4'd8;

    // -------------------------------------------------------------------------
    // Handshake
    // -------------------------------------------------------------------------

    // The request index and data are held by the APB side from before the
    // request rises until after the acknowledge falls
    logic access;
    logic clear;

    assign access = request && !acknowledge;
    assign clear  = access && request_write && request_index == INDEX_COUNTER_CLEAR &&
                    request_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request;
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
                default:               read_data <= spans_out;
            endcase
        end
    end

endmodule
