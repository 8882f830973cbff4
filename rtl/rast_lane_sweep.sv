// =============================================================================
// rast_lane_sweep.sv    Row sweep, coverage and span builder
// =============================================================================

module rast_lane_sweep #(
    parameter int QUEUE_DEPTH = 5
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             scan_en,
    input  logic                             start,
    input  logic                             start_rule,
    input  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count,
    output logic                             read_enable,
    output logic [8:0]                       read_address,
    input  logic [31:0]                      read_data,
    output logic                             write_enable,
    output logic [8:0]                       write_address,
    output logic                             store_free,
    output logic                             push,
    output logic [27:0]                      push_item,
    output logic                             read_data_used,
    output logic                             idle
);

    localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1) + 2;

    // -------------------------------------------------------------------------
    // Clock gate
    // -------------------------------------------------------------------------

    logic active;
    logic read_valid;
    logic cover_valid;
    logic shade_valid;
    logic gate_enable;
    logic gated_clk;

    assign gate_enable = start || active || read_valid || cover_valid || shade_valid;
    assign idle        = !gate_enable;

    rast_clock_gate u_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // -------------------------------------------------------------------------
    // Issue
    // -------------------------------------------------------------------------

    // Slots 0 to 511 are the cells, slot 512 closes the last span and slot
    // 513 sends the end-of-row item. After the read, a slot never stalls,
    // because the read data is held for one cycle only. A slot is therefore
    // issued only while the span queue has room for every slot in flight.
    logic [9:0]            index;
    logic                  rule;
    logic [COUNT_BITS-1:0] committed;
    logic                  issue;

    assign committed = COUNT_BITS'(queue_count) + COUNT_BITS'(read_valid) + COUNT_BITS'(cover_valid)
                     + COUNT_BITS'(shade_valid);
    assign issue     = active && (committed < COUNT_BITS'(QUEUE_DEPTH));

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            index  <= 10'd0;
            rule   <= 1'b0;
        end else begin
            if (start) begin
                active <= 1'b1;
                rule   <= start_rule;
            end else if (issue && (index == 10'd513)) begin
                active <= 1'b0;
            end
            if (issue) begin
                index <= (index == 10'd513) ? 10'd0 : index + 10'd1;
            end
        end
    end

    assign read_enable  = issue && !index[9];
    assign read_address = index[8:0];

    // -------------------------------------------------------------------------
    // Read stage
    // -------------------------------------------------------------------------

    // The zero is written one cycle behind the read of the same cell
    logic [9:0] read_index;
    logic       read_rule;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue;
        end
    end

    always_ff @(posedge gated_clk) begin
        read_index <= index;
        read_rule  <= rule;
    end

    assign write_enable  = read_valid && !read_index[9];
    assign write_address = read_index[8:0];

    // Slots 512 and 513 trail cell 511, so its zero has been written by the
    // time the last slot leaves the issue stage
    assign store_free = !active;

    // -------------------------------------------------------------------------
    // Cover stage
    // -------------------------------------------------------------------------

    logic               cover_first;
    logic               cover_cell;
    logic               cover_end;
    logic               cover_rule;
    logic signed [15:0] winding;
    logic signed [15:0] winding_base;
    logic signed [15:0] winding_sum;
    logic signed [20:0] level;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            cover_valid <= 1'b0;
        end else begin
            cover_valid <= read_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        cover_first <= (read_index == 10'd0);
        cover_cell  <= !read_index[9];
        cover_end   <= read_index[0];
        cover_rule  <= read_rule;
    end

    // Running cover loop
    assign winding_base = cover_first ? 16'sd0 : winding;
    assign winding_sum  = winding_base + $signed(read_data[31:16]);
    assign level        = {winding_sum, 5'd0} - 21'($signed(read_data[15:0]));

    always_ff @(posedge gated_clk) begin
        if (cover_valid && cover_cell) begin
            winding <= winding_sum;
        end
    end

    assign read_data_used = cover_valid && cover_cell;

    // -------------------------------------------------------------------------
    // Coverage stage
    // -------------------------------------------------------------------------

    logic               shade_cell;
    logic               shade_end;
    logic               shade_rule;
    logic signed [20:0] shade_level;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            shade_valid <= 1'b0;
        end else begin
            shade_valid <= cover_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        shade_cell  <= cover_cell;
        shade_end   <= cover_end;
        shade_rule  <= cover_rule;
        shade_level <= level;
    end

    // Both rules start from the low ten bits of the level taken as signed.
    // Its magnitude is the even-odd distance to the nearest multiple of 1024,
    // and equals the true magnitude whenever the level lies in -512 to 511.
    logic        in_range;
    logic [9:0]  folded;
    logic [9:0]  amount;
    logic [7:0]  coverage;

    assign in_range = (shade_level[20:9] == 12'h000) || (shade_level[20:9] == 12'hFFF);
    assign folded   = shade_level[9] ? 10'(-shade_level[9:0]) : shade_level[9:0];
    assign amount   = (!shade_rule && !in_range) ? 10'd512 : folded;
    assign coverage = amount[9] ? 8'd255 : amount[8:1];

    // -------------------------------------------------------------------------
    // Span builder
    // -------------------------------------------------------------------------

    logic [8:0] run_start;
    logic [9:0] run_length;
    logic [7:0] run_coverage;
    logic       run_open;
    logic       run_change;

    assign run_open   = (run_coverage != 8'd0);
    assign run_change = (coverage != run_coverage);

    always_comb begin
        if (shade_cell) begin
            push = shade_valid && run_change && run_open;
        end else if (shade_end) begin
            push = shade_valid;
        end else begin
            push = shade_valid && run_open;
        end
    end

    assign push_item = (shade_cell || !shade_end) ? {1'b0, run_start, run_length, run_coverage} : {1'b1, 27'd0};

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_start    <= 9'd0;
            run_length   <= 10'd0;
            run_coverage <= 8'd0;
        end else if (shade_valid) begin
            if (shade_cell) begin
                if (run_change) begin
                    run_start    <= 9'(run_start + run_length);
                    run_length   <= 10'd1;
                    run_coverage <= coverage;
                end else begin
                    run_length <= run_length + 10'd1;
                end
            end else if (shade_end) begin
                run_start    <= 9'd0;
                run_length   <= 10'd0;
                run_coverage <= 8'd0;
            end
        end
    end

    // Start only on a free store
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(start && active))
                else $error("rast_lane_sweep: row started during a sweep");
        end
    end

endmodule
