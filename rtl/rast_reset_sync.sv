// =============================================================================
// rast_reset_sync.sv    Reset synchronizer, asynchronous assert
// =============================================================================

module rast_reset_sync (
    input  logic clk,
    input  logic rst_async_n,
    input  logic scan_mode,
    output logic rst_sync_n
);

    logic meta;
    logic held;

    always_ff @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            meta <= 1'b0;
            held <= 1'b0;
        end else begin
            meta <= 1'b1;
            held <= meta;
        end
    end

    // Scan mode hands the reset pin straight to the flops so the tester controls it
    assign rst_sync_n = scan_mode ? rst_async_n : held;

endmodule
