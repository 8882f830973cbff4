// =============================================================================
// rast_divider.sv    Pipelined radix-4 restoring divider, unsigned
// =============================================================================

module rast_divider #(
    parameter int DIVISOR_WIDTH    = 16,
    parameter int REMAINDER_WIDTH  = 1,
    parameter int DIVIDEND_WIDTH   = 16,
    parameter int QUOTIENT_WIDTH   = 28,
    parameter int DIGITS_PER_STAGE = 2
) (
    input  logic                       clk,
    input  logic [REMAINDER_WIDTH-1:0] remainder_in,
    input  logic [DIVIDEND_WIDTH-1:0]  dividend_in,
    input  logic [DIVISOR_WIDTH-1:0]   divisor_in,
    output logic [QUOTIENT_WIDTH-1:0]  quotient
);

    // The dividend is followed by QUOTIENT_WIDTH - DIVIDEND_WIDTH zero bits,
    // and QUOTIENT_WIDTH must be even. The initial remainder must be below
    // the divisor, or the quotient is meaningless.
    localparam int DIGITS = QUOTIENT_WIDTH / 2;
    localparam int STAGES = (DIGITS + DIGITS_PER_STAGE - 1) / DIGITS_PER_STAGE;
    localparam int WIDE   = DIVISOR_WIDTH + 3;

    // Stage boundaries, index 0 is the input
    wire [DIVISOR_WIDTH-1:0]  remainder [STAGES+1];
    wire [QUOTIENT_WIDTH-1:0] bits      [STAGES+1];
    wire [DIVISOR_WIDTH-1:0]  divisor   [STAGES+1];

    assign remainder[0] = DIVISOR_WIDTH'(remainder_in);
    assign bits[0]      = {dividend_in, {(QUOTIENT_WIDTH - DIVIDEND_WIDTH){1'b0}}};
    assign divisor[0]   = divisor_in;

    // Each digit shifts two dividend bits into the remainder and two quotient
    // bits into the bottom of the same shift register. The three trial
    // subtractions of a digit run side by side.
    for (genvar s = 0; s < STAGES; s++) begin : gen_stage
        localparam int FIRST  = s * DIGITS_PER_STAGE;
        localparam int COUNT  = (DIGITS - FIRST < DIGITS_PER_STAGE) ?
                                DIGITS - FIRST : DIGITS_PER_STAGE;

        logic [WIDE-1:0]           divisor_once;
        logic [WIDE-1:0]           divisor_twice;
        logic [WIDE-1:0]           divisor_thrice;
        logic [DIVISOR_WIDTH-1:0]  remainder_next;
        logic [QUOTIENT_WIDTH-1:0] bits_next;
        logic [WIDE-1:0]           trial;
        logic [WIDE-1:0]           difference_once;
        logic [WIDE-1:0]           difference_twice;
        logic [WIDE-1:0]           difference_thrice;
        logic [1:0]                digit;
        logic [DIVISOR_WIDTH-1:0]  remainder_q;
        logic [QUOTIENT_WIDTH-1:0] bits_q;
        logic [DIVISOR_WIDTH-1:0]  divisor_q;

        assign divisor_once   = WIDE'(divisor[s]);
        assign divisor_twice  = WIDE'({divisor[s], 1'b0});
        assign divisor_thrice = divisor_once + divisor_twice;

        always_comb begin
            remainder_next    = remainder[s];
            bits_next         = bits[s];
            trial             = '0;
            difference_once   = '0;
            difference_twice  = '0;
            difference_thrice = '0;
            digit             = 2'd0;
            for (int step = 0; step < COUNT; step++) begin
                trial             = WIDE'({remainder_next, bits_next[QUOTIENT_WIDTH-1 -: 2]});
                difference_once   = trial - divisor_once;
                difference_twice  = trial - divisor_twice;
                difference_thrice = trial - divisor_thrice;
                if (!difference_thrice[WIDE-1]) begin
                    digit          = 2'd3;
                    remainder_next = difference_thrice[DIVISOR_WIDTH-1:0];
                end else if (!difference_twice[WIDE-1]) begin
                    digit          = 2'd2;
                    remainder_next = difference_twice[DIVISOR_WIDTH-1:0];
                end else if (!difference_once[WIDE-1]) begin
                    digit          = 2'd1;
                    remainder_next = difference_once[DIVISOR_WIDTH-1:0];
                end else begin
                    digit          = 2'd0;
                    remainder_next = trial[DIVISOR_WIDTH-1:0];
                end
                bits_next = {bits_next[QUOTIENT_WIDTH-3:0], digit};
            end
        end

        always_ff @(posedge clk) begin
            remainder_q <= remainder_next;
            bits_q      <= bits_next;
            divisor_q   <= divisor[s];
        end

        assign remainder[s+1] = remainder_q;
        assign bits[s+1]      = bits_q;
        assign divisor[s+1]   = divisor_q;
    end

    assign quotient = bits[STAGES];

endmodule
