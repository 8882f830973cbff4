// =============================================================================
// rast_divider.sv    Pipelined restoring divider, one digit per stage
// =============================================================================

module rast_divider #(
    parameter int DIVISOR_WIDTH   = 16,
    parameter int REMAINDER_WIDTH = 1,
    parameter int DIVIDEND_WIDTH  = 16,
    parameter int QUOTIENT_WIDTH  = 28,
    parameter int DIGIT_BITS      = 2
) (
    input  logic                       clk,
    input  logic [REMAINDER_WIDTH-1:0] remainder_in,
    input  logic [DIVIDEND_WIDTH-1:0]  dividend_in,
    input  logic [DIVISOR_WIDTH-1:0]   divisor_in,
    output logic [QUOTIENT_WIDTH-1:0]  quotient
);

    // The dividend is followed by QUOTIENT_WIDTH - DIVIDEND_WIDTH zero bits.
    // The initial remainder must be below the divisor, or the quotient is
    // meaningless. The first stage takes the bits left over when
    // QUOTIENT_WIDTH is not a multiple of DIGIT_BITS.
    localparam int STAGES     = (QUOTIENT_WIDTH + DIGIT_BITS - 1) / DIGIT_BITS;
    localparam int FIRST_BITS = QUOTIENT_WIDTH - (STAGES - 1) * DIGIT_BITS;
    localparam int WIDE       = DIVISOR_WIDTH + DIGIT_BITS + 1;

    // Stage boundaries, index 0 is the input
    wire [DIVISOR_WIDTH-1:0]  remainder [STAGES+1];
    wire [QUOTIENT_WIDTH-1:0] bits      [STAGES+1];
    wire [DIVISOR_WIDTH-1:0]  divisor   [STAGES+1];

    assign remainder[0] = DIVISOR_WIDTH'(remainder_in);
    assign bits[0]      = {dividend_in, {(QUOTIENT_WIDTH - DIVIDEND_WIDTH){1'b0}}};
    assign divisor[0]   = divisor_in;

    // Each stage shifts one digit of dividend bits into the remainder and the
    // quotient digit into the bottom of the same shift register. The trial
    // subtractions of every multiple of the divisor run side by side, and the
    // largest multiple without a borrow gives the digit.
    for (genvar s = 0; s < STAGES; s++) begin : gen_stage
        localparam int TAKE = (s == 0) ? FIRST_BITS : DIGIT_BITS;

        logic [WIDE-1:0]           trial;
        logic [WIDE-1:0]           difference;
        logic [DIGIT_BITS-1:0]     digit;
        logic [DIVISOR_WIDTH-1:0]  remainder_next;
        logic [DIVISOR_WIDTH-1:0]  remainder_q;
        logic [QUOTIENT_WIDTH-1:0] bits_q;
        logic [DIVISOR_WIDTH-1:0]  divisor_q;

        assign trial = WIDE'({remainder[s], bits[s][QUOTIENT_WIDTH-1 -: TAKE]});

        always_comb begin
            digit          = '0;
            remainder_next = trial[DIVISOR_WIDTH-1:0];
            difference     = '0;
            for (int multiple = 1; multiple < (1 << TAKE); multiple++) begin
                difference = trial - WIDE'(multiple) * WIDE'(divisor[s]);
                if (!difference[WIDE-1]) begin
                    digit          = DIGIT_BITS'(multiple);
                    remainder_next = difference[DIVISOR_WIDTH-1:0];
                end
            end
        end

        always_ff @(posedge clk) begin
            remainder_q <= remainder_next;
            bits_q      <= {bits[s][QUOTIENT_WIDTH-1-TAKE:0], digit[TAKE-1:0]};
            divisor_q   <= divisor[s];
        end

        assign remainder[s+1] = remainder_q;
        assign bits[s+1]      = bits_q;
        assign divisor[s+1]   = divisor_q;
    end

    assign quotient = bits[STAGES];

endmodule
