// =============================================================================
// prove_mutants_miter.sv    Walker against its mutant, one output flag
// =============================================================================

// Both copies share every input, rst_n included, so a reset may come in any
// cycle. With MASK_RECORD set, the record fields count only while
// record_valid is high, as the accumulator reads them. Every other output
// counts in every cycle.
module prove_mutants_miter #(
    parameter bit MASK_RECORD = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [65:0] queue_head,
    input  logic        queue_empty,
    input  logic        swap,
    output logic        differ
);

    logic        gold_pop;
    logic        gold_end_waiting;
    logic        gold_taken;
    logic        gold_fill_rule;
    logic        gold_valid;
    logic [21:0] gold_record;

    logic        mutant_pop;
    logic        mutant_end_waiting;
    logic        mutant_taken;
    logic        mutant_fill_rule;
    logic        mutant_valid;
    logic [21:0] mutant_record;

    walker_gold u_gold (
        .clk               (clk),
        .rst_n             (rst_n),
        .queue_head        (queue_head),
        .queue_empty       (queue_empty),
        .queue_pop         (gold_pop),
        .swap              (swap),
        .end_waiting       (gold_end_waiting),
        .item_taken        (gold_taken),
        .fill_rule         (gold_fill_rule),
        .record_valid      (gold_valid),
        .record_cell       (gold_record[8:0]),
        .record_rise       (gold_record[13:9]),
        .record_offsets    (gold_record[19:14]),
        .record_positive   (gold_record[20]),
        .record_cover_only (gold_record[21])
    );

    walker_mutant u_mutant (
        .clk               (clk),
        .rst_n             (rst_n),
        .queue_head        (queue_head),
        .queue_empty       (queue_empty),
        .queue_pop         (mutant_pop),
        .swap              (swap),
        .end_waiting       (mutant_end_waiting),
        .item_taken        (mutant_taken),
        .fill_rule         (mutant_fill_rule),
        .record_valid      (mutant_valid),
        .record_cell       (mutant_record[8:0]),
        .record_rise       (mutant_record[13:9]),
        .record_offsets    (mutant_record[19:14]),
        .record_positive   (mutant_record[20]),
        .record_cover_only (mutant_record[21])
    );

    logic control_differs;
    logic record_differs;

    assign control_differs = (gold_pop != mutant_pop)
                          || (gold_end_waiting != mutant_end_waiting)
                          || (gold_taken != mutant_taken)
                          || (gold_fill_rule != mutant_fill_rule)
                          || (gold_valid != mutant_valid);

    assign record_differs = (gold_record != mutant_record) && (!MASK_RECORD || gold_valid);

    assign differ = control_differs || record_differs;

endmodule
