// =============================================================================
// rast_rev_bit.sv    One metal revision bit from its own pair of tie cells
// =============================================================================

// Both tie cells are kept, and the bit is wired to one of them, so that a
// metal-only change sets the bit by moving that one connection. The cells
// are instantiated here, not inferred, so that synthesis keeps both and
// cannot fold the bit into the logic that reads it.
module rast_rev_bit #(
    parameter bit VALUE = 1'b0
) (
    output logic q
);

    logic high;
    logic low;

    (* keep *) sg13g2_tiehi u_high (
        .L_HI (high)
    );

    (* keep *) sg13g2_tielo u_low (
        .L_LO (low)
    );

    assign q = VALUE ? high : low;

endmodule
