// =============================================================================
// rast_sync_free.sv    Two-flop synchronizer for one level signal, no reset
// =============================================================================

// For a level that the receiving side must see through its own reset: the
// flops keep sampling while that side is in reset, so its view of the level
// is never a reset value that can disagree with the sender.
module rast_sync_free (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic meta;

    always_ff @(posedge clk) begin
        meta <= d;
        q    <= meta;
    end

endmodule
