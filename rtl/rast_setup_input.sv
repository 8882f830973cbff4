// =============================================================================
// rast_setup_input.sv    Edge input, band bookkeeping and edge store writes
// =============================================================================

module rast_setup_input #(
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             edge_valid,
    output logic             edge_ready,
    input  logic             edge_first,
    input  logic             edge_last,
    input  logic [63:0]      edge_data,
    input  logic             hold,
    output logic             idle,

    input  logic             fill_rule,
    input  logic [1:0]       buffer_release,
    output logic [1:0]       buffer_full,
    output logic [1:0][11:0] buffer_top,
    output logic [1:0]       buffer_fill,
    output logic [1:0][9:0]  buffer_count,

    output logic [1:0]       write_owner,
    output logic [1:0]       write_request,
    output logic [8:0]       write_address,
    output logic [63:0]      write_data,

    output logic             band_in_pulse,
    output logic             edge_stored_pulse,
    output logic             edge_dropped_pulse,
    output logic             record_skipped_pulse
);

    localparam logic [9:0] EDGE_CAPACITY = 10'd512;
    localparam int         BAND_SUBROWS  = 64 * LANES;

    // -------------------------------------------------------------------------
    // Skid buffer
    // -------------------------------------------------------------------------

    logic        record_valid;
    logic        record_first;
    logic        record_last;
    logic        record_fill;
    logic [63:0] record_data;
    logic        skid_valid;
    logic        skid_first;
    logic        skid_last;
    logic        skid_fill;
    logic [63:0] skid_data;
    logic        ready;
    logic        edge_fire;
    logic        record_accept;
    logic        record_free;

    // The memory test's hold masks the ready register and nothing else, so
    // the input side keeps its state through a test. The register takes the
    // hold in the same edge as the setup's copy of it, so edge_ready falls one
    // cycle after the hold rises and comes straight from a register.
    assign edge_ready  = ready;
    assign edge_fire   = edge_valid && edge_ready;
    assign record_free = !record_valid || record_accept;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
            skid_valid   <= 1'b0;
            ready        <= 1'b0;
        end else begin
            if (record_free) begin
                record_valid <= skid_valid || edge_fire;
                skid_valid   <= 1'b0;
                ready        <= !hold;
            end else if (edge_fire) begin
                skid_valid   <= 1'b1;
                ready        <= 1'b0;
            end else begin
                ready        <= !skid_valid && !hold;
            end
        end
    end

    // FILL_RULE travels with each record from the cycle it is taken, so a
    // header waiting for a free buffer keeps the setting of its transfer
    always_ff @(posedge clk) begin
        if (record_free) begin
            record_first <= skid_valid ? skid_first : edge_first;
            record_last  <= skid_valid ? skid_last  : edge_last;
            record_fill  <= skid_valid ? skid_fill  : fill_rule;
            record_data  <= skid_valid ? skid_data  : edge_data;
        end
        if (!skid_valid) begin
            skid_first <= edge_first;
            skid_last  <= edge_last;
            skid_fill  <= fill_rule;
            skid_data  <= edge_data;
        end
    end

    // -------------------------------------------------------------------------
    // Keep test against the open band
    // -------------------------------------------------------------------------

    logic               band_open;
    logic               bank;
    logic [9:0]         band_count;
    logic signed [17:0] y0;
    logic signed [17:0] y1;
    logic signed [17:0] header_subrow;
    logic signed [17:0] band_first_subrow;
    logic signed [17:0] band_end_subrow;
    logic               band_room;
    logic               crosses_band;
    logic               keep;

    assign band_count = buffer_count[bank];

    assign y0            = {{2{record_data[31]}}, record_data[31:16]};
    assign y1            = {{2{record_data[63]}}, record_data[63:48]};
    assign header_subrow = {{2{record_data[31]}}, record_data[31:20], 4'b0000};

    // Kept when min(y0, y1) < BT + BAND_SUBROWS and max(y0, y1) > BT
    assign crosses_band = (y0 < band_end_subrow || y1 < band_end_subrow) &&
                          (y0 > band_first_subrow || y1 > band_first_subrow);
    assign keep         = crosses_band && (y0 != y1);

    // -------------------------------------------------------------------------
    // Band bookkeeping
    // -------------------------------------------------------------------------

    logic header_take;
    logic record_skip;
    logic band_record;
    logic store;
    logic drop;
    logic band_close;

    assign header_take   = record_valid && !band_open && record_first && !buffer_full[bank];
    assign record_skip   = record_valid && !band_open && !record_first;
    assign band_record   = record_valid && band_open;
    assign store         = band_record && keep && band_room;
    assign drop          = band_record && keep && !band_room;
    assign band_close    = (header_take || band_record) && record_last;
    assign record_accept = header_take || record_skip || band_record;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_open   <= 1'b0;
            bank        <= 1'b0;
            buffer_full <= 2'b00;
        end else begin
            if (header_take) begin
                band_open <= 1'b1;
            end
            if (band_close) begin
                band_open <= 1'b0;
                bank      <= !bank;
            end
            for (int k = 0; k < 2; k++) begin
                if (buffer_release[k]) begin
                    buffer_full[k] <= 1'b0;
                end
                if (band_close && bank == 1'(k)) begin
                    buffer_full[k] <= 1'b1;
                end
            end
        end
    end

    // Header snapshot and edge count of the band being written
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_count <= '0;
        end else begin
            if (header_take) begin
                buffer_count[bank] <= 10'd0;
            end
            if (store) begin
                buffer_count[bank] <= band_count + 10'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (header_take) begin
            buffer_top[bank]  <= record_data[31:20];
            buffer_fill[bank] <= record_fill;
        end
    end

    // The open band's bounds and room are held apart from the buffer fields,
    // so that the keep test and the store decision start at registers
    always_ff @(posedge clk) begin
        if (header_take) begin
            band_first_subrow <= header_subrow;
            band_end_subrow   <= header_subrow + 18'(BAND_SUBROWS);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_room <= 1'b0;
        end else if (header_take) begin
            band_room <= 1'b1;
        end else if (store && band_count == EDGE_CAPACITY - 10'd1) begin
            band_room <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Edge store write port
    // -------------------------------------------------------------------------

    assign write_owner   = band_open ? (bank ? 2'b10 : 2'b01) : 2'b00;
    assign write_request = store ? (bank ? 2'b10 : 2'b01) : 2'b00;
    assign write_address = band_count[8:0];
    assign write_data    = record_data;

    // -------------------------------------------------------------------------
    // Idle for the memory test
    // -------------------------------------------------------------------------

    // A record taken in this cycle counts, so that a start meeting it is
    // refused
    assign idle = !edge_fire && !record_valid && !skid_valid && !band_open && buffer_full == 2'b00;

    // -------------------------------------------------------------------------
    // Counter events
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_in_pulse        <= 1'b0;
            edge_stored_pulse    <= 1'b0;
            edge_dropped_pulse   <= 1'b0;
            record_skipped_pulse <= 1'b0;
        end else begin
            band_in_pulse        <= header_take;
            edge_stored_pulse    <= store;
            edge_dropped_pulse   <= drop;
            record_skipped_pulse <= record_skip;
        end
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(edge_fire && skid_valid))
                else $error("edge record taken while the skid register is full");
            assert (!(band_close && (buffer_release[0] && !bank || buffer_release[1] && bank)))
                else $error("edge buffer closed and released in one cycle");
            assert (!(header_take && buffer_full[bank]))
                else $error("header taken into a full edge buffer");
        end
    end

endmodule
