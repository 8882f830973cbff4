// =============================================================================
// monoceros_rast.sv    Coverage rasterizer, top level
// =============================================================================

module monoceros_rast #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    input  logic         edge_valid,
    output logic         edge_ready,
    input  logic         edge_first,
    input  logic         edge_last,
    input  logic [63:0]  edge_data,

    output logic         span_valid,
    input  logic         span_ready,
    output logic         span_last,
    output logic [127:0] span_data,

    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Chains are stitched by the flow, which also gates the scan ports
    assign scan_out = 8'd0;

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    logic core_rst_n;
    logic apb_rst_n;

    rast_reset_sync u_core_reset_sync (
        .clk         (clk),
        .rst_async_n (rst_n),
        .scan_mode   (scan_mode),
        .rst_sync_n  (core_rst_n)
    );

    rast_reset_sync u_apb_reset_sync (
        .clk         (pclk),
        .rst_async_n (presetn),
        .scan_mode   (scan_mode),
        .rst_sync_n  (apb_rst_n)
    );

    // -------------------------------------------------------------------------
    // Edge setup
    // -------------------------------------------------------------------------

    logic                  fill_rule;
    logic                  bcast_valid;
    logic [1:0]            bcast_kind;
    logic [98:0]           bcast_data;
    logic [LANES-1:0]      bcast_credit;
    logic [LANES-1:0]      lane_ready;
    logic                  band_start_valid;
    logic [11:0]           band_start_top;
    logic                  band_done;
    logic                  band_in_pulse;
    logic                  edge_stored_pulse;
    logic                  edge_dropped_pulse;
    logic                  record_skipped_pulse;

    rast_setup #(
        .LANES (LANES)
    ) u_setup (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .edge_valid           (edge_valid),
        .edge_ready           (edge_ready),
        .edge_first           (edge_first),
        .edge_last            (edge_last),
        .edge_data            (edge_data),
        .fill_rule            (fill_rule),
        .bcast_valid          (bcast_valid),
        .bcast_kind           (bcast_kind),
        .bcast_data           (bcast_data),
        .bcast_credit         (bcast_credit),
        .lane_ready           (lane_ready),
        .band_start_valid     (band_start_valid),
        .band_start_top       (band_start_top),
        .band_done            (band_done),
        .band_in_pulse        (band_in_pulse),
        .edge_stored_pulse    (edge_stored_pulse),
        .edge_dropped_pulse   (edge_dropped_pulse),
        .record_skipped_pulse (record_skipped_pulse)
    );

    // -------------------------------------------------------------------------
    // Row lanes
    // -------------------------------------------------------------------------

    logic [LANES-1:0]      span_item_valid;
    logic [LANES-1:0]      span_item_end;
    logic [LANES-1:0][8:0] span_item_x;
    logic [LANES-1:0][9:0] span_item_length;
    logic [LANES-1:0][7:0] span_item_coverage;
    logic [LANES-1:0]      span_item_credit;

    for (genvar k = 0; k < LANES; k++) begin : gen_lane
        rast_lane #(
            .LANE_INDEX (k),
            .LANES      (LANES)
        ) u_lane (
            .clk                (clk),
            .rst_n              (core_rst_n),
            .scan_en            (scan_en),
            .bcast_valid        (bcast_valid),
            .bcast_kind         (bcast_kind),
            .bcast_data         (bcast_data),
            .bcast_credit       (bcast_credit[k]),
            .lane_ready         (lane_ready[k]),
            .span_item_valid    (span_item_valid[k]),
            .span_item_end      (span_item_end[k]),
            .span_item_x        (span_item_x[k]),
            .span_item_length   (span_item_length[k]),
            .span_item_coverage (span_item_coverage[k]),
            .span_item_credit   (span_item_credit[k])
        );
    end

    // -------------------------------------------------------------------------
    // Span merger
    // -------------------------------------------------------------------------

    logic [1:0] span_count;

    rast_merge #(
        .LANES (LANES)
    ) u_merge (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .span_item_valid    (span_item_valid),
        .span_item_end      (span_item_end),
        .span_item_x        (span_item_x),
        .span_item_length   (span_item_length),
        .span_item_coverage (span_item_coverage),
        .span_item_credit   (span_item_credit),
        .band_start_valid   (band_start_valid),
        .band_start_top     (band_start_top),
        .band_done          (band_done),
        .span_valid         (span_valid),
        .span_ready         (span_ready),
        .span_last          (span_last),
        .span_data          (span_data),
        .span_count         (span_count)
    );

    // -------------------------------------------------------------------------
    // APB slave, configuration and counters
    // -------------------------------------------------------------------------

    rast_apb u_apb (
        .pclk                 (pclk),
        .apb_rst_n            (apb_rst_n),
        .clk                  (clk),
        .core_rst_n           (core_rst_n),
        .rst_n                (rst_n),
        .apb_psel             (apb_psel),
        .apb_penable          (apb_penable),
        .apb_pwrite           (apb_pwrite),
        .apb_paddr            (apb_paddr),
        .apb_pwdata           (apb_pwdata),
        .apb_prdata           (apb_prdata),
        .apb_pready           (apb_pready),
        .apb_pslverr          (apb_pslverr),
        .band_in_pulse        (band_in_pulse),
        .edge_stored_pulse    (edge_stored_pulse),
        .edge_dropped_pulse   (edge_dropped_pulse),
        .record_skipped_pulse (record_skipped_pulse),
        .band_out_pulse       (band_done),
        .span_count           (span_count),
        .fill_rule            (fill_rule)
    );

endmodule
