// =============================================================================
// rast_mbist_check.sv    Memory test compare and sticky fail bit
// =============================================================================

module rast_mbist_check #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             restart,
    input  logic             strobe,
    input  logic             expect_even,
    input  logic             expect_odd,
    input  logic [WIDTH-1:0] capture,
    output logic             fail
);

    // -------------------------------------------------------------------------
    // Compare
    // -------------------------------------------------------------------------

    // Every even bit expects one value and every odd bit the other, so each
    // half is tested for all ones or all zeros
    logic [WIDTH/2-1:0] even_bits;
    logic [WIDTH/2-1:0] odd_bits;
    logic               even_wrong;
    logic               odd_wrong;

    for (genvar b = 0; b < WIDTH / 2; b++) begin : gen_split
        assign even_bits[b] = capture[2 * b];
        assign odd_bits[b]  = capture[2 * b + 1];
    end

    assign even_wrong = expect_even ? !(&even_bits) : |even_bits;
    assign odd_wrong  = expect_odd ? !(&odd_bits) : |odd_bits;

    // -------------------------------------------------------------------------
    // Sticky fail bit
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (restart) begin
            fail <= 1'b0;
        end else if (strobe && (even_wrong || odd_wrong)) begin
            fail <= 1'b1;
        end
    end

endmodule
