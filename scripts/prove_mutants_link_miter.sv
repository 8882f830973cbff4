// =============================================================================
// prove_mutants_link_miter.sv    Lane link against its mutant, one output flag
// =============================================================================

// Both links sit behind the core reset synchronizer, with clk and rst_n free
// at every step. clear_request comes from a register of the controller, held
// by the core reset and clocked by a gate of clk. lane_clear is seen through
// the lane's clear_restart register, its only load. Every other output
// counts at every step. scan_mode is held at 0 unless FREE_SCAN_MODE is set.
module prove_mutants_link_miter #(
    parameter bit FREE_SCAN_MODE = 1'b0
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_mode,
    input  logic       sequence_enable,
    input  logic       clear_next,
    input  logic       operation_enable,
    input  logic       operation_read,
    input  logic       operation_write,
    input  logic       operation_value,
    input  logic       operation_background,
    input  logic [8:0] operation_address,
    input  logic [1:0] check_fail,
    output logic       differ
);

    // -------------------------------------------------------------------------
    // Core reset and clear request
    // -------------------------------------------------------------------------

    logic core_rst_n;

    rast_reset_sync u_core_reset_sync (
        .clk         (clk),
        .rst_async_n (rst_n),
        .scan_mode   (FREE_SCAN_MODE ? scan_mode : 1'b0),
        .rst_sync_n  (core_rst_n)
    );

    logic clear_request;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            clear_request <= 1'b0;
        end else if (sequence_enable) begin
            clear_request <= clear_next;
        end
    end

    // -------------------------------------------------------------------------
    // Links
    // -------------------------------------------------------------------------

    logic [20:0] gold_outputs;
    logic        gold_clear;

    logic [20:0] mutant_outputs;
    logic        mutant_clear;

    link_gold u_gold (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .operation_enable     (operation_enable),
        .operation_read       (operation_read),
        .operation_write      (operation_write),
        .operation_value      (operation_value),
        .operation_background (operation_background),
        .operation_address    (operation_address),
        .clear_request        (clear_request),
        .bist_enable          (gold_outputs[0]),
        .bist_read            (gold_outputs[1]),
        .bist_write           (gold_outputs[2]),
        .bist_address         (gold_outputs[11:3]),
        .bist_even            (gold_outputs[12]),
        .bist_odd             (gold_outputs[13]),
        .capture_strobe       (gold_outputs[14]),
        .check_restart        (gold_outputs[15]),
        .check_strobe         (gold_outputs[16]),
        .check_even           (gold_outputs[17]),
        .check_odd            (gold_outputs[18]),
        .check_fail           (check_fail),
        .fail                 (gold_outputs[20:19]),
        .lane_clear           (gold_clear)
    );

    link_mutant u_mutant (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .operation_enable     (operation_enable),
        .operation_read       (operation_read),
        .operation_write      (operation_write),
        .operation_value      (operation_value),
        .operation_background (operation_background),
        .operation_address    (operation_address),
        .clear_request        (clear_request),
        .bist_enable          (mutant_outputs[0]),
        .bist_read            (mutant_outputs[1]),
        .bist_write           (mutant_outputs[2]),
        .bist_address         (mutant_outputs[11:3]),
        .bist_even            (mutant_outputs[12]),
        .bist_odd             (mutant_outputs[13]),
        .capture_strobe       (mutant_outputs[14]),
        .check_restart        (mutant_outputs[15]),
        .check_strobe         (mutant_outputs[16]),
        .check_even           (mutant_outputs[17]),
        .check_odd            (mutant_outputs[18]),
        .check_fail           (check_fail),
        .fail                 (mutant_outputs[20:19]),
        .lane_clear           (mutant_clear)
    );

    // -------------------------------------------------------------------------
    // Lane clear restart
    // -------------------------------------------------------------------------

    logic gold_restart;
    logic mutant_restart;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            gold_restart   <= 1'b0;
            mutant_restart <= 1'b0;
        end else begin
            gold_restart   <= gold_clear;
            mutant_restart <= mutant_clear;
        end
    end

    assign differ = (gold_outputs != mutant_outputs) || (gold_restart != mutant_restart);

endmodule
