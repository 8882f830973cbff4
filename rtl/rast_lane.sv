// =============================================================================
// rast_lane.sv    Row lane with two cell stores
// =============================================================================

module rast_lane #(
    parameter int LANE_INDEX = 0,
    parameter int LANES      = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        bcast_valid,
    input  logic [1:0]  bcast_kind,
    input  logic [98:0] bcast_data,
    output logic        bcast_credit,
    output logic        lane_ready,
    output logic        span_item_valid,
    output logic        span_item_end,
    output logic [8:0]  span_item_x,
    output logic [9:0]  span_item_length,
    output logic [7:0]  span_item_coverage,
    input  logic        span_item_credit,

    input  logic        bist_enable,
    input  logic        bist_read,
    input  logic        bist_write,
    input  logic [8:0]  bist_address,
    input  logic        bist_even,
    input  logic        bist_odd,
    input  logic        check_restart,
    input  logic        check_strobe,
    input  logic        check_even,
    input  logic        check_odd,
    output logic [1:0]  fail,
    input  logic        clear,
    output logic        idle
);

    localparam int EDGE_QUEUE_DEPTH = 6;
    localparam int SPAN_QUEUE_DEPTH = 5;
    localparam int SPAN_COUNT_BITS  = $clog2(SPAN_QUEUE_DEPTH + 1);

    // -------------------------------------------------------------------------
    // Row filter
    // -------------------------------------------------------------------------

    logic        filter_drop;
    logic        filter_push;
    logic [65:0] filter_entry;
    logic        filter_idle;

    rast_lane_filter #(
        .LANE_INDEX (LANE_INDEX),
        .LANES      (LANES)
    ) u_filter (
        .clk         (clk),
        .rst_n       (rst_n),
        .bcast_valid (bcast_valid),
        .bcast_kind  (bcast_kind),
        .bcast_data  (bcast_data),
        .drop        (filter_drop),
        .push        (filter_push),
        .entry       (filter_entry),
        .idle        (filter_idle)
    );

    // -------------------------------------------------------------------------
    // Edge queue
    // -------------------------------------------------------------------------

    // Six entries here and the walker's two registers hold the eight items
    // that the setup's credits allow
    logic [65:0] edge_head;
    logic        edge_empty;
    logic        edge_pop;

    rast_lane_fifo #(
        .WIDTH (66),
        .DEPTH (EDGE_QUEUE_DEPTH)
    ) u_edge_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (filter_push),
        .push_data (filter_entry),
        .pop       (edge_pop),
        .head      (edge_head),
        .empty     (edge_empty),
        .count     ()
    );

    // -------------------------------------------------------------------------
    // Walker
    // -------------------------------------------------------------------------

    logic       swap;
    logic       end_waiting;
    logic       item_taken;
    logic       fill_rule;
    logic       record_valid;
    logic [8:0] record_cell;
    logic [4:0] record_rise;
    logic [5:0] record_offsets;
    logic       record_positive;
    logic       record_cover_only;
    logic       walker_idle;

    rast_lane_walker u_walker (
        .clk               (clk),
        .rst_n             (rst_n),
        .queue_head        (edge_head),
        .queue_empty       (edge_empty),
        .queue_pop         (edge_pop),
        .swap              (swap),
        .end_waiting       (end_waiting),
        .item_taken        (item_taken),
        .fill_rule         (fill_rule),
        .record_valid      (record_valid),
        .record_cell       (record_cell),
        .record_rise       (record_rise),
        .record_offsets    (record_offsets),
        .record_positive   (record_positive),
        .record_cover_only (record_cover_only),
        .idle              (walker_idle)
    );

    // -------------------------------------------------------------------------
    // Accumulator
    // -------------------------------------------------------------------------

    logic [31:0] accum_read_data;
    logic        accum_write_enable;
    logic [8:0]  accum_write_address;
    logic [31:0] accum_write_data;
    logic        accum_busy;
    logic        accum_data_used;

    rast_lane_accum u_accum (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .record_valid      (record_valid),
        .record_cell       (record_cell),
        .record_rise       (record_rise),
        .record_offsets    (record_offsets),
        .record_positive   (record_positive),
        .record_cover_only (record_cover_only),
        .read_data         (accum_read_data),
        .write_enable      (accum_write_enable),
        .write_address     (accum_write_address),
        .write_data        (accum_write_data),
        .busy              (accum_busy),
        .read_data_used    (accum_data_used)
    );

    // -------------------------------------------------------------------------
    // Sweep
    // -------------------------------------------------------------------------

    logic [SPAN_COUNT_BITS-1:0] span_count;
    logic                       sweep_read_enable;
    logic [8:0]                 sweep_read_address;
    logic [31:0]                sweep_read_data;
    logic                       sweep_write_enable;
    logic [8:0]                 sweep_write_address;
    logic                       sweep_store_free;
    logic                       span_push;
    logic [27:0]                span_push_item;
    logic                       sweep_data_used;
    logic                       sweep_idle;

    rast_lane_sweep #(
        .QUEUE_DEPTH (SPAN_QUEUE_DEPTH)
    ) u_sweep (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .start          (swap),
        .start_rule     (fill_rule),
        .queue_count    (span_count),
        .read_enable    (sweep_read_enable),
        .read_address   (sweep_read_address),
        .read_data      (sweep_read_data),
        .write_enable   (sweep_write_enable),
        .write_address  (sweep_write_address),
        .store_free     (sweep_store_free),
        .push           (span_push),
        .push_item      (span_push_item),
        .read_data_used (sweep_data_used),
        .idle           (sweep_idle)
    );

    // -------------------------------------------------------------------------
    // Span link
    // -------------------------------------------------------------------------

    rast_lane_spans #(
        .QUEUE_DEPTH (SPAN_QUEUE_DEPTH)
    ) u_spans (
        .clk                (clk),
        .rst_n              (rst_n),
        .push               (span_push),
        .push_item          (span_push_item),
        .queue_count        (span_count),
        .span_item_credit   (span_item_credit),
        .span_item_valid    (span_item_valid),
        .span_item_end      (span_item_end),
        .span_item_x        (span_item_x),
        .span_item_length   (span_item_length),
        .span_item_coverage (span_item_coverage)
    );

    // -------------------------------------------------------------------------
    // Post-reset clear
    // -------------------------------------------------------------------------

    // The end of a memory test restarts the pass
    logic [9:0] clear_index;
    logic       clearing;
    logic       clear_restart;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_restart <= 1'b0;
        end else begin
            clear_restart <= clear;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_index <= 10'd0;
        end else if (clear_restart) begin
            clear_index <= 10'd0;
        end else if (clearing) begin
            clear_index <= clear_index + 10'd1;
        end
    end

    assign clearing   = !clear_index[9];
    assign lane_ready = clear_index[9];

    // -------------------------------------------------------------------------
    // Role swap
    // -------------------------------------------------------------------------

    // The swap waits until the last sum and the last zero have been written,
    // so neither store is read before its final write has landed
    logic accum_select;

    assign swap = end_waiting && !record_valid && !accum_busy && sweep_store_free;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accum_select <= 1'b0;
        end else if (swap) begin
            accum_select <= !accum_select;
        end
    end

    // -------------------------------------------------------------------------
    // Cell stores
    // -------------------------------------------------------------------------

    logic [1:0]  store_read_enable;
    logic [8:0]  store_read_address  [2];
    logic [31:0] store_read_data     [2];
    logic [31:0] store_capture       [2];
    logic [1:0]  store_write_enable;
    logic [8:0]  store_write_address [2];
    logic [31:0] store_write_data    [2];

    for (genvar store = 0; store < 2; store++) begin : g_store
        logic accum_here;

        assign accum_here = (accum_select == 1'(store));

        assign store_read_enable[store]   = accum_here ? record_valid : sweep_read_enable;
        assign store_read_address[store]  = accum_here ? record_cell : sweep_read_address;
        assign store_write_enable[store]  = clearing || (accum_here ? accum_write_enable : sweep_write_enable);
        assign store_write_address[store] = clearing ? clear_index[8:0]
                                          : (accum_here ? accum_write_address : sweep_write_address);
        assign store_write_data[store]    = (accum_here && accum_write_enable) ? accum_write_data : 32'd0;

        rast_sram_cell u_store (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .read_enable   (store_read_enable[store]),
            .read_address  (store_read_address[store]),
            .read_data     (store_read_data[store]),
            .write_enable  (store_write_enable[store]),
            .write_address (store_write_address[store]),
            .write_data    (store_write_data[store]),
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
            .capture       (store_capture[store]),
            .fail          (fail[store])
        );

        // The read takes most of the period, so DOUT goes straight to a
        // register that loads every cycle
        always_ff @(posedge clk) begin
            store_capture[store] <= store_read_data[store];
        end
    end

    assign accum_read_data = accum_select ? store_capture[1] : store_capture[0];
    assign sweep_read_data = accum_select ? store_capture[0] : store_capture[1];

    // -------------------------------------------------------------------------
    // Broadcast credits
    // -------------------------------------------------------------------------

    // A drop and a take can fall in one cycle, and the link returns one
    // credit a cycle, so the surplus waits here
    logic [3:0] credit_pending;
    logic [3:0] credit_total;

    assign credit_total = credit_pending + 4'(filter_drop) + 4'(item_taken);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_pending <= 4'd0;
            bcast_credit   <= 1'b0;
        end else begin
            credit_pending <= credit_total - 4'((credit_total != 4'd0));
            bcast_credit   <= (credit_total != 4'd0);
        end
    end

    // -------------------------------------------------------------------------
    // Idle for the memory test
    // -------------------------------------------------------------------------

    // Cleared, nothing in any stage, and no span owed to the merger
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b0;
        end else begin
            idle <= lane_ready && filter_idle && edge_empty && walker_idle && !accum_busy &&
                    sweep_idle && span_count == '0 && !span_item_valid;
        end
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    // A read and a write of one address in one cycle, tracked to the cycle
    // in which that read's data is registered
    logic [1:0] collide;
    logic [1:0] collide_read;
    logic [1:0] collide_data;

    for (genvar store = 0; store < 2; store++) begin : g_collide
        assign collide[store] = store_read_enable[store] && store_write_enable[store]
                             && (store_read_address[store] == store_write_address[store]);
    end

    always_ff @(posedge clk) begin
        collide_read <= collide;
        collide_data <= collide_read;
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(accum_data_used && collide_data[accum_select]))
                else $error("rast_lane: accumulator used the data of a colliding read");
            assert (!(sweep_data_used && collide_data[!accum_select]))
                else $error("rast_lane: sweep used the data of a colliding read");
            assert (credit_total <= 4'd9)
                else $error("rast_lane: broadcast credit overflow");
            assert (!(bcast_valid && !lane_ready))
                else $error("rast_lane: broadcast before the stores were cleared");
            assert (!(bcast_valid && (bcast_kind == 2'd3)))
                else $error("rast_lane: undefined broadcast kind");
        end
    end

endmodule
