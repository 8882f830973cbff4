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

    localparam int SRAMS = 2 + 2 * LANES;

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
    logic                  mbist_hold;
    logic                  setup_idle;
    logic                  edge_bist_enable;
    logic                  edge_bist_read;
    logic                  edge_bist_write;
    logic [8:0]            edge_bist_address;
    logic                  edge_bist_even;
    logic                  edge_bist_odd;
    logic                  edge_capture_strobe;
    logic                  edge_check_restart;
    logic                  edge_check_strobe;
    logic                  edge_check_even;
    logic                  edge_check_odd;
    logic [1:0]            edge_check_fail;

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
        .record_skipped_pulse (record_skipped_pulse),
        .hold                 (mbist_hold),
        .idle                 (setup_idle),
        .bist_enable          (edge_bist_enable),
        .bist_read            (edge_bist_read),
        .bist_write           (edge_bist_write),
        .bist_address         (edge_bist_address),
        .bist_even            (edge_bist_even),
        .bist_odd             (edge_bist_odd),
        .capture_strobe       (edge_capture_strobe),
        .check_restart        (edge_check_restart),
        .check_strobe         (edge_check_strobe),
        .check_even           (edge_check_even),
        .check_odd            (edge_check_odd),
        .fail                 (edge_check_fail)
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
    logic [LANES-1:0]      lane_idle;
    logic [LANES-1:0]      lane_bist_enable;
    logic [LANES-1:0]      lane_bist_read;
    logic [LANES-1:0]      lane_bist_write;
    logic [LANES-1:0][8:0] lane_bist_address;
    logic [LANES-1:0]      lane_bist_even;
    logic [LANES-1:0]      lane_bist_odd;
    logic [LANES-1:0]      lane_check_restart;
    logic [LANES-1:0]      lane_check_strobe;
    logic [LANES-1:0]      lane_check_even;
    logic [LANES-1:0]      lane_check_odd;
    logic [LANES-1:0][1:0] lane_check_fail;
    logic [LANES-1:0]      lane_clear;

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
            .span_item_credit   (span_item_credit[k]),
            .bist_enable        (lane_bist_enable[k]),
            .bist_read          (lane_bist_read[k]),
            .bist_write         (lane_bist_write[k]),
            .bist_address       (lane_bist_address[k]),
            .bist_even          (lane_bist_even[k]),
            .bist_odd           (lane_bist_odd[k]),
            .check_restart      (lane_check_restart[k]),
            .check_strobe       (lane_check_strobe[k]),
            .check_even         (lane_check_even[k]),
            .check_odd          (lane_check_odd[k]),
            .fail               (lane_check_fail[k]),
            .clear              (lane_clear[k]),
            .idle               (lane_idle[k])
        );
    end

    // -------------------------------------------------------------------------
    // Span merger
    // -------------------------------------------------------------------------

    logic [1:0] span_count;
    logic       merge_idle;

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
        .span_count         (span_count),
        .idle               (merge_idle)
    );

    // -------------------------------------------------------------------------
    // Memory test
    // -------------------------------------------------------------------------

    logic                   mbist_start;
    logic                   mbist_start_done;
    logic                   mbist_start_refused;
    logic                   operation_enable;
    logic                   operation_read;
    logic                   operation_write;
    logic                   operation_value;
    logic                   operation_background;
    logic [8:0]             operation_address;
    logic                   clear_request;
    logic [SRAMS-1:0]       mbist_fail;
    logic                   mbist_busy;
    logic                   mbist_done;
    logic [SRAMS-1:0]       mbist_failed;
    logic [SRAMS-1:0][12:0] mbist_record;

    rast_mbist #(
        .LANES (LANES)
    ) u_mbist (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .start                (mbist_start),
        .start_done           (mbist_start_done),
        .start_refused        (mbist_start_refused),
        .hold                 (mbist_hold),
        .setup_idle           (setup_idle),
        .lane_idle            (lane_idle),
        .merge_idle           (merge_idle),
        .operation_enable     (operation_enable),
        .operation_read       (operation_read),
        .operation_write      (operation_write),
        .operation_value      (operation_value),
        .operation_background (operation_background),
        .operation_address    (operation_address),
        .clear_request        (clear_request),
        .fail                 (mbist_fail),
        .busy                 (mbist_busy),
        .done                 (mbist_done),
        .failed               (mbist_failed),
        .record               (mbist_record)
    );

    // SRAMs 0 and 1 are the edge stores, then two per lane
    rast_mbist_link u_mbist_edge_link (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .operation_enable     (operation_enable),
        .operation_read       (operation_read),
        .operation_write      (operation_write),
        .operation_value      (operation_value),
        .operation_background (operation_background),
        .operation_address    (operation_address),
        .clear_request        (1'b0),
        .bist_enable          (edge_bist_enable),
        .bist_read            (edge_bist_read),
        .bist_write           (edge_bist_write),
        .bist_address         (edge_bist_address),
        .bist_even            (edge_bist_even),
        .bist_odd             (edge_bist_odd),
        .capture_strobe       (edge_capture_strobe),
        .check_restart        (edge_check_restart),
        .check_strobe         (edge_check_strobe),
        .check_even           (edge_check_even),
        .check_odd            (edge_check_odd),
        .check_fail           (edge_check_fail),
        .fail                 (mbist_fail[1:0]),
        .lane_clear           ()
    );

    // Outside gen_lane, so that the floorplan keeps the links out of the
    // lane regions
    for (genvar k = 0; k < LANES; k++) begin : gen_mbist_lane
        rast_mbist_link u_link (
            .clk                  (clk),
            .rst_n                (core_rst_n),
            .operation_enable     (operation_enable),
            .operation_read       (operation_read),
            .operation_write      (operation_write),
            .operation_value      (operation_value),
            .operation_background (operation_background),
            .operation_address    (operation_address),
            .clear_request        (clear_request),
            .bist_enable          (lane_bist_enable[k]),
            .bist_read            (lane_bist_read[k]),
            .bist_write           (lane_bist_write[k]),
            .bist_address         (lane_bist_address[k]),
            .bist_even            (lane_bist_even[k]),
            .bist_odd             (lane_bist_odd[k]),
            .capture_strobe       (),
            .check_restart        (lane_check_restart[k]),
            .check_strobe         (lane_check_strobe[k]),
            .check_even           (lane_check_even[k]),
            .check_odd            (lane_check_odd[k]),
            .check_fail           (lane_check_fail[k]),
            .fail                 (mbist_fail[2 + 2 * k +: 2]),
            .lane_clear           (lane_clear[k])
        );
    end

    // -------------------------------------------------------------------------
    // APB slave, configuration and counters
    // -------------------------------------------------------------------------

    rast_apb #(
        .SRAMS (SRAMS)
    ) u_apb (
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
        .fill_rule            (fill_rule),
        .mbist_start          (mbist_start),
        .mbist_start_done     (mbist_start_done),
        .mbist_start_refused  (mbist_start_refused),
        .mbist_busy           (mbist_busy),
        .mbist_done           (mbist_done),
        .mbist_failed         (mbist_failed),
        .mbist_record         (mbist_record)
    );

endmodule
