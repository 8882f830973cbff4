// =============================================================================
// rast_setup_slope.sv    Edge read pipeline, slopes and broadcast register
// =============================================================================

module rast_setup_slope #(
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             issue_valid,
    input  logic [1:0]       issue_kind,
    input  logic [1:0]       issue_pass,
    input  logic             issue_bank,
    input  logic [63:0]      read_data0,
    input  logic [63:0]      read_data1,
    input  logic             capture_strobe,
    output logic [63:0]      capture0,
    output logic [63:0]      capture1,
    output logic             busy,

    input  logic [1:0][11:0] buffer_top,
    input  logic [1:0]       buffer_fill,
    output logic [1:0]       buffer_release,

    output logic             bcast_valid,
    output logic [1:0]       bcast_kind,
    output logic [98:0]      bcast_data
);

    localparam logic [1:0] KIND_EDGE     = 2'd0;
    localparam logic [1:0] KIND_PASS_END = 2'd2;

    // One radix-4 digit per divider stage. A radix-8 stage has the depth for
    // the period, but its divisor and digit fanouts do not survive placement.
    localparam int BAND_SUBROWS = 64 * LANES;
    localparam int SLOPE_BITS   = 28;
    localparam int STEP_BITS    = 20;
    localparam int DIGIT_BITS   = 2;
    localparam int STAGES       = SLOPE_BITS / DIGIT_BITS;
    localparam int STEP_DELAY   = STAGES - STEP_BITS / DIGIT_BITS;

    typedef struct packed {
        logic [1:0]  kind;
        logic [17:0] position;
        logic        direction;
        logic        dx_negative;
        logic [15:0] xa;
        logic [15:0] clip;
        logic        step_overflow;
    } carry_t;

    // -------------------------------------------------------------------------
    // Clock gates
    // -------------------------------------------------------------------------

    logic                    reader_clk;
    logic                    capture_clk0;
    logic                    capture_clk1;
    logic                    reader_enable;
    logic                    capture_enable0;
    logic                    capture_enable1;
    logic                    capture_gate0;
    logic                    capture_gate1;
    logic              m_valid;
    logic              c_valid;
    logic              o_valid;
    logic [STAGES-1:0] carry_valid;
    logic              m1_valid;
    logic              m2_valid;
    logic [1:0]        m_kind;
    logic              m_bank;

    assign reader_enable   = issue_valid || m_valid || c_valid || o_valid || |carry_valid ||
                             m1_valid || m2_valid || bcast_valid;
    assign capture_enable0 = m_valid && m_kind == KIND_EDGE && !m_bank;
    assign capture_enable1 = m_valid && m_kind == KIND_EDGE && m_bank;
    assign busy            = reader_enable;

    // A memory test read lands in the same registers, for its compare
    assign capture_gate0 = capture_enable0 || capture_strobe;
    assign capture_gate1 = capture_enable1 || capture_strobe;

    rast_clock_gate u_reader_gate (
        .clk       (clk),
        .enable    (reader_enable),
        .scan_en   (scan_en),
        .gated_clk (reader_clk)
    );

    rast_clock_gate u_capture_gate0 (
        .clk       (clk),
        .enable    (capture_gate0),
        .scan_en   (scan_en),
        .gated_clk (capture_clk0)
    );

    rast_clock_gate u_capture_gate1 (
        .clk       (clk),
        .enable    (capture_gate1),
        .scan_en   (scan_en),
        .gated_clk (capture_clk1)
    );

    // -------------------------------------------------------------------------
    // Read and capture
    // -------------------------------------------------------------------------

    logic [1:0]  m_pass;
    logic [1:0]  c_kind;
    logic [1:0]  c_pass;
    logic        c_bank;
    logic [3:0]  c_select0;
    logic [3:0]  c_select1;

    always_ff @(posedge reader_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_valid <= 1'b0;
            c_valid <= 1'b0;
        end else begin
            m_valid <= issue_valid;
            c_valid <= m_valid;
        end
    end

    always_ff @(posedge reader_clk) begin
        m_kind <= issue_kind;
        m_pass <= issue_pass;
        m_bank <= issue_bank;
        c_kind <= m_kind;
        c_pass <= m_pass;
        c_bank <= m_bank;
    end

    // One copy of the selects per 16-bit field of the record, kept apart in
    // synthesis, so that no select drives more than one field
    for (genvar f = 0; f < 4; f++) begin : gen_select_copy
        (* keep *)
        always_ff @(posedge reader_clk) begin
            c_select0[f] <= capture_enable0;
            c_select1[f] <= capture_enable1;
        end
    end

    // The read takes most of the period, so its data goes straight into these
    // registers, each clocked only in the cycle after a read of its buffer
    always_ff @(posedge capture_clk0) begin
        capture0 <= read_data0;
    end

    always_ff @(posedge capture_clk1) begin
        capture1 <= read_data1;
    end

    // -------------------------------------------------------------------------
    // Orientation
    // -------------------------------------------------------------------------

    logic [63:0]        record;
    logic signed [16:0] x0;
    logic signed [16:0] y0;
    logic signed [16:0] x1;
    logic signed [16:0] y1;
    logic signed [16:0] dx_forward;
    logic signed [16:0] dx_backward;
    logic signed [16:0] dy_forward;
    logic signed [16:0] dy_backward;
    logic               direction;

    // Pass items select no record, so their slope fields are defined
    for (genvar f = 0; f < 4; f++) begin : gen_record_field
        assign record[16*f +: 16] = ({16{c_select0[f]}} & capture0[16*f +: 16]) |
                                    ({16{c_select1[f]}} & capture1[16*f +: 16]);
    end

    assign x0 = {record[15], record[15:0]};
    assign y0 = {record[31], record[31:16]};
    assign x1 = {record[47], record[47:32]};
    assign y1 = {record[63], record[63:48]};

    // Both orders of each difference are formed at once and the signs pick the
    // magnitudes. The endpoints are picked in the next stage, from registered
    // copies of the direction, because together they load the direction with
    // 48 selects.
    assign dx_forward  = x1 - x0;
    assign dx_backward = x0 - x1;
    assign dy_forward  = y1 - y0;
    assign dy_backward = y0 - y1;
    assign direction   = !dy_forward[16];

    logic [1:0]  o_kind;
    logic [1:0]  o_pass;
    logic        o_bank;
    logic [63:0] o_record;
    logic [3:0]  o_direction;
    logic        o_dx_negative;
    logic [15:0] o_dx_magnitude;
    logic [15:0] o_dy;

    always_ff @(posedge reader_clk or negedge rst_n) begin
        if (!rst_n) begin
            o_valid <= 1'b0;
        end else begin
            o_valid <= c_valid;
        end
    end

    always_ff @(posedge reader_clk) begin
        o_kind         <= c_kind;
        o_pass         <= c_pass;
        o_bank         <= c_bank;
        o_record       <= record;
        o_dx_negative  <= direction ? dx_forward[16] : dx_backward[16];
        o_dx_magnitude <= dx_forward[16] ? dx_backward[15:0] : dx_forward[15:0];
        o_dy           <= direction ? dy_forward[15:0] : dy_backward[15:0];
    end

    for (genvar f = 0; f < 4; f++) begin : gen_direction_copy
        (* keep *)
        always_ff @(posedge reader_clk) begin
            o_direction[f] <= direction;
        end
    end

    // The last pass end of a band has left the last stage that reads the
    // buffer's header fields, so the writer may take the buffer
    assign buffer_release[0] = o_valid && o_kind == KIND_PASS_END && o_pass == 2'd3 && !o_bank;
    assign buffer_release[1] = o_valid && o_kind == KIND_PASS_END && o_pass == 2'd3 && o_bank;

    // -------------------------------------------------------------------------
    // Band clip, beside the first divider stage
    // -------------------------------------------------------------------------

    logic [15:0]        xa;
    logic [11:0]        band_top;
    logic signed [16:0] band_first_subrow;
    logic signed [16:0] ya;
    logic signed [16:0] yb;
    logic signed [16:0] top_offset;
    logic signed [16:0] bottom_offset;
    logic signed [16:0] clip_height;
    logic [8:0]         yt;
    logic [8:0]         yb_clipped;
    logic [17:0]        position;
    logic [15:0]        clip;

    assign xa = o_direction[1] ? o_record[15:0] : o_record[47:32];
    assign ya = o_direction[2] ? {o_record[31], o_record[31:16]} : {o_record[63], o_record[63:48]};
    assign yb = o_direction[3] ? {o_record[63], o_record[63:48]} : {o_record[31], o_record[31:16]};

    assign band_top          = buffer_top[o_bank];
    assign band_first_subrow = {band_top[11], band_top, 4'b0000};

    assign top_offset    = ya - band_first_subrow;
    assign bottom_offset = yb - band_first_subrow;
    assign clip_height   = band_first_subrow - ya;
    assign yt            = top_offset[16] ? 9'd0 : top_offset[8:0];
    assign yb_clipped    = bottom_offset >= $signed(17'(BAND_SUBROWS)) ? 9'(BAND_SUBROWS) : bottom_offset[8:0];

    // Pass items carry their payload in the yt and yb' fields
    assign position = o_kind == KIND_EDGE ? {yb_clipped, yt} :
                      {3'b000, buffer_fill[o_bank], o_pass, band_top};
    assign clip     = top_offset[16] ? clip_height[15:0] : 16'd0;

    // -------------------------------------------------------------------------
    // Slope dividers
    // -------------------------------------------------------------------------

    logic [SLOPE_BITS-1:0] slope_quotient;
    logic [STEP_BITS-1:0]  step_quotient;

    // abs(dx) * 4096 / dy
    rast_divider #(
        .DIVISOR_WIDTH   (16),
        .REMAINDER_WIDTH (1),
        .DIVIDEND_WIDTH  (16),
        .QUOTIENT_WIDTH  (SLOPE_BITS),
        .DIGIT_BITS      (DIGIT_BITS)
    ) u_slope_divider (
        .clk          (reader_clk),
        .remainder_in (1'b0),
        .dividend_in  (o_dx_magnitude),
        .divisor_in   (o_dy),
        .quotient     (slope_quotient)
    );

    // dy * 65536 / abs(dx), starting from the remainder dy >> 4, which is
    // below abs(dx) unless the quotient reaches the cap
    rast_divider #(
        .DIVISOR_WIDTH   (16),
        .REMAINDER_WIDTH (12),
        .DIVIDEND_WIDTH  (4),
        .QUOTIENT_WIDTH  (STEP_BITS),
        .DIGIT_BITS      (DIGIT_BITS)
    ) u_step_divider (
        .clk          (reader_clk),
        .remainder_in (o_dy[15:4]),
        .dividend_in  (o_dy[3:0]),
        .divisor_in   (o_dx_magnitude),
        .quotient     (step_quotient)
    );

    // -------------------------------------------------------------------------
    // Fields carried beside the dividers
    // -------------------------------------------------------------------------

    carry_t               carry_in;
    carry_t               carry [STAGES];
    logic [STEP_BITS-1:0] step_delay [STEP_DELAY];

    // dy >= 16 * abs(dx) puts T at its cap, which also covers dx = 0
    assign carry_in = {o_kind, position, o_direction[0], o_dx_negative, xa, clip,
                       {4'd0, o_dy[15:4]} >= o_dx_magnitude};

    always_ff @(posedge reader_clk or negedge rst_n) begin
        if (!rst_n) begin
            carry_valid <= '0;
        end else begin
            carry_valid <= {carry_valid[STAGES-2:0], o_valid};
        end
    end

    always_ff @(posedge reader_clk) begin
        carry[0] <= carry_in;
        for (int s = 1; s < STAGES; s++) begin
            carry[s] <= carry[s-1];
        end
        step_delay[0] <= step_quotient;
        for (int s = 1; s < STEP_DELAY; s++) begin
            step_delay[s] <= step_delay[s-1];
        end
    end

    // -------------------------------------------------------------------------
    // XT product
    // -------------------------------------------------------------------------

    // The product clip * S is formed from three slices of the quotient and
    // summed in the next stage. The clipped height is below dy, so the product
    // of an edge stays below 2^28, and every slice is kept to the bits that
    // reach bit 27.
    carry_t               carry_last;
    logic [22:0]          product_low;
    logic [20:0]          product_middle;
    logic [13:0]          product_high;
    carry_t               m1_carry;
    logic [22:0]          m1_low;
    logic [20:0]          m1_middle;
    logic [13:0]          m1_high;
    logic [13:0]          m1_quotient_high;
    logic [13:0]          m1_slope_low;
    logic                 m1_slope_carry;
    logic [STEP_BITS-1:0] m1_step;

    always_ff @(posedge reader_clk or negedge rst_n) begin
        if (!rst_n) begin
            m1_valid <= 1'b0;
            m2_valid <= 1'b0;
        end else begin
            m1_valid <= carry_valid[STAGES-1];
            m2_valid <= m1_valid;
        end
    end

    assign carry_last     = carry[STAGES-1];
    assign product_low    = carry_last.clip * slope_quotient[6:0];
    assign product_middle = 21'(carry_last.clip * slope_quotient[13:7]);
    assign product_high   = 14'(carry_last.clip * slope_quotient[27:14]);

    // The low half of the signed slope is negated here, and its carry goes on
    // to the high half
    always_ff @(posedge reader_clk) begin
        m1_carry         <= carry_last;
        m1_low           <= product_low;
        m1_middle        <= product_middle;
        m1_high          <= product_high;
        m1_quotient_high <= slope_quotient[27:14];
        m1_slope_low     <= carry_last.dx_negative ? -slope_quotient[13:0] : slope_quotient[13:0];
        m1_slope_carry   <= carry_last.dx_negative && slope_quotient[13:0] == 14'd0;
        m1_step          <= step_delay[STEP_DELAY-1];
    end

    carry_t               m2_carry;
    logic [1:0]           m2_negative;
    logic [27:0]          m2_product;
    logic [28:0]          m2_slope;
    logic [STEP_BITS-1:0] m2_step;
    logic [20:0]          product_sum;
    logic [14:0]          slope_high;

    assign product_sum = 21'(m1_low[22:7]) + m1_middle + {m1_high, 7'd0};
    assign slope_high  = m1_carry.dx_negative ? ~{1'b0, m1_quotient_high} + 15'(m1_slope_carry) :
                         {1'b0, m1_quotient_high};

    always_ff @(posedge reader_clk) begin
        m2_carry   <= m1_carry;
        m2_product <= {product_sum, m1_low[6:0]};
        m2_slope   <= {slope_high, m1_slope_low};
        m2_step    <= m1_step;
    end

    // The sign of dx selects 30 bits of the next stage, in two copies. The
    // broadcast takes its sign bit from the second copy, so that synthesis
    // has no third register of the same input to merge into a kept one.
    for (genvar c = 0; c < 2; c++) begin : gen_negative_copy
        (* keep *)
        always_ff @(posedge reader_clk) begin
            m2_negative[c] <= m1_carry.dx_negative;
        end
    end

    // -------------------------------------------------------------------------
    // Broadcast register
    // -------------------------------------------------------------------------

    // XT = 4096 * xa +- product. The low 12 bits are the product's alone, and
    // a negation carries into bit 12 only when they are all zero.
    logic [11:0] xt_low;
    logic        xt_carry;
    logic [16:0] xt_high;
    logic [20:0] step;

    assign xt_low   = m2_negative[0] ? -m2_product[11:0] : m2_product[11:0];
    assign xt_carry = m2_negative[0] && m2_product[11:0] == 12'd0;
    assign xt_high  = {m2_carry.xa[15], m2_carry.xa} +
                      ({1'b0, m2_product[27:12]} ^ {17{m2_negative[1]}}) + 17'(xt_carry);
    assign step     = m2_carry.step_overflow ? 21'h100000 : {1'b0, m2_step};

    always_ff @(posedge reader_clk or negedge rst_n) begin
        if (!rst_n) begin
            bcast_valid <= 1'b0;
        end else begin
            bcast_valid <= m2_valid;
        end
    end

    always_ff @(posedge reader_clk) begin
        bcast_kind <= m2_carry.kind;
        bcast_data <= {step, m2_slope, xt_high, xt_low, m2_negative[1],
                       m2_carry.direction, m2_carry.position};
    end

endmodule
