// =============================================================================
// rast_setup.sv    Edge setup, edge store and broadcast
// =============================================================================

module rast_setup #(
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             edge_valid,
    output logic             edge_ready,
    input  logic             edge_first,
    input  logic             edge_last,
    input  logic [63:0]      edge_data,

    input  logic             fill_rule,

    output logic             bcast_valid,
    output logic [1:0]       bcast_kind,
    output logic [98:0]      bcast_data,
    input  logic [LANES-1:0] bcast_credit,
    input  logic [LANES-1:0] lane_ready,

    output logic             band_start_valid,
    output logic [11:0]      band_start_top,
    input  logic             band_done,

    output logic             band_in_pulse,
    output logic             edge_stored_pulse,
    output logic             edge_dropped_pulse,
    output logic             record_skipped_pulse,

    input  logic             hold,
    output logic             idle,
    input  logic             bist_enable,
    input  logic             bist_read,
    input  logic             bist_write,
    input  logic [8:0]       bist_address,
    input  logic             bist_even,
    input  logic             bist_odd,
    input  logic             capture_strobe,
    input  logic             check_restart,
    input  logic             check_strobe,
    input  logic             check_even,
    input  logic             check_odd,
    output logic [1:0]       fail
);

    logic [1:0]       buffer_release;
    logic [1:0]       buffer_full;
    logic [1:0][11:0] buffer_top;
    logic [1:0]       buffer_fill;
    logic [1:0][9:0]  buffer_count;
    logic [1:0]       write_owner;
    logic [1:0]       write_request;
    logic [8:0]       write_address;
    logic [63:0]      write_data;
    logic             issue_valid;
    logic [1:0]       issue_kind;
    logic [1:0]       issue_pass;
    logic             issue_bank;
    logic [1:0]       read_request;
    logic [8:0]       read_address;
    logic [63:0]      read_data0;
    logic [63:0]      read_data1;
    logic [63:0]      capture0;
    logic [63:0]      capture1;
    logic             hold_q;
    logic             input_idle;
    logic             pipeline_busy;

    // -------------------------------------------------------------------------
    // Memory test hold and idle
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_q <= 1'b0;
            idle   <= 1'b0;
        end else begin
            hold_q <= hold;
            idle   <= input_idle && !pipeline_busy;
        end
    end

    // -------------------------------------------------------------------------
    // Input side
    // -------------------------------------------------------------------------

    rast_setup_input #(
        .LANES (LANES)
    ) u_input (
        .clk                  (clk),
        .rst_n                (rst_n),
        .edge_valid           (edge_valid),
        .edge_ready           (edge_ready),
        .edge_first           (edge_first),
        .edge_last            (edge_last),
        .edge_data            (edge_data),
        .hold                 (hold),
        .idle                 (input_idle),
        .fill_rule            (fill_rule),
        .buffer_release       (buffer_release),
        .buffer_full          (buffer_full),
        .buffer_top           (buffer_top),
        .buffer_fill          (buffer_fill),
        .buffer_count         (buffer_count),
        .write_owner          (write_owner),
        .write_request        (write_request),
        .write_address        (write_address),
        .write_data           (write_data),
        .band_in_pulse        (band_in_pulse),
        .edge_stored_pulse    (edge_stored_pulse),
        .edge_dropped_pulse   (edge_dropped_pulse),
        .record_skipped_pulse (record_skipped_pulse)
    );

    // -------------------------------------------------------------------------
    // Edge store, one buffer per band
    // -------------------------------------------------------------------------

    // The macro pins are driven straight from these registers. A write lands
    // one cycle after its record is accepted, which is long before the
    // reader can start on the band. A buffer that is being filled is never
    // read, so its owner picks the address.
    logic [1:0]      port_enable;
    logic [1:0]      port_write;
    logic [1:0][8:0] port_address;
    logic [63:0]     port_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_enable <= 2'b00;
            port_write  <= 2'b00;
        end else begin
            port_enable <= write_request | read_request;
            port_write  <= write_request;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 2; k++) begin
            port_address[k] <= write_owner[k] ? write_address : read_address;
        end
        port_data <= write_data;
    end

    rast_sram_edge u_edge_sram0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .enable        (port_enable[0]),
        .write_enable  (port_write[0]),
        .address       (port_address[0]),
        .write_data    (port_data),
        .read_data     (read_data0),
        .bist_enable   (bist_enable),
        .bist_read     (bist_read),
        .bist_write    (bist_write),
        .bist_address  (bist_address),
        .bist_even     (bist_even),
        .bist_odd      (bist_odd),
        .check_restart (check_restart),
        .check_strobe  (check_strobe),
        .check_even    (check_even),
        .check_odd     (check_odd),
        .capture       (capture0),
        .fail          (fail[0])
    );

    rast_sram_edge u_edge_sram1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .enable        (port_enable[1]),
        .write_enable  (port_write[1]),
        .address       (port_address[1]),
        .write_data    (port_data),
        .read_data     (read_data1),
        .bist_enable   (bist_enable),
        .bist_read     (bist_read),
        .bist_write    (bist_write),
        .bist_address  (bist_address),
        .bist_even     (bist_even),
        .bist_odd      (bist_odd),
        .check_restart (check_restart),
        .check_strobe  (check_strobe),
        .check_even    (check_even),
        .check_odd     (check_odd),
        .capture       (capture1),
        .fail          (fail[1])
    );

    // -------------------------------------------------------------------------
    // Reader
    // -------------------------------------------------------------------------

    rast_setup_reader #(
        .LANES (LANES)
    ) u_reader (
        .clk              (clk),
        .rst_n            (rst_n),
        .buffer_full      (buffer_full),
        .buffer_top       (buffer_top),
        .buffer_count     (buffer_count),
        .hold             (hold_q),
        .lane_ready       (lane_ready),
        .bcast_credit     (bcast_credit),
        .band_done        (band_done),
        .band_start_valid (band_start_valid),
        .band_start_top   (band_start_top),
        .issue_valid      (issue_valid),
        .issue_kind       (issue_kind),
        .issue_pass       (issue_pass),
        .issue_bank       (issue_bank),
        .read_request     (read_request),
        .read_address     (read_address)
    );

    rast_setup_slope #(
        .LANES (LANES)
    ) u_slope (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .issue_valid    (issue_valid),
        .issue_kind     (issue_kind),
        .issue_pass     (issue_pass),
        .issue_bank     (issue_bank),
        .read_data0     (read_data0),
        .read_data1     (read_data1),
        .capture_strobe (capture_strobe),
        .capture0       (capture0),
        .capture1       (capture1),
        .busy           (pipeline_busy),
        .buffer_top     (buffer_top),
        .buffer_fill    (buffer_fill),
        .buffer_release (buffer_release),
        .bcast_valid    (bcast_valid),
        .bcast_kind     (bcast_kind),
        .bcast_data     (bcast_data)
    );

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(write_request[0] && read_request[0]) && !(write_request[1] && read_request[1]))
                else $error("edge buffer written and read in one cycle");
            assert (!(write_owner[0] && read_request[0]) && !(write_owner[1] && read_request[1]))
                else $error("edge buffer read while it is being filled");
        end
    end

endmodule
