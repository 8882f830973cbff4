// =============================================================================
// rast_sram_edge.sv    Edge store wrapper, 512x64 single-port SRAM
// =============================================================================

module rast_sram_edge (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data,

    input  logic        bist_enable,
    input  logic        bist_read,
    input  logic        bist_write,
    input  logic [8:0]  bist_address,
    input  logic        bist_even,
    input  logic        bist_odd,
    input  logic        check_restart,
    input  logic        check_strobe,
    input  logic        check_even,
    input  logic        check_odd,
    input  logic [63:0] capture,
    output logic        fail
);

    // Enables are held off during scan shift, the test's included
    logic memory_enable;
    logic port_write;
    logic port_read;
    logic bist_memory_enable;
    logic bist_port_write;
    logic bist_port_read;

    assign memory_enable      = enable & ~scan_en;
    assign port_write         = memory_enable & write_enable;
    assign port_read          = memory_enable & ~write_enable;
    assign bist_memory_enable = (bist_read | bist_write) & ~scan_en;
    assign bist_port_write    = bist_write & ~scan_en;
    assign bist_port_read     = bist_read & ~scan_en;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (memory_enable),
        .A_WEN       (port_write),
        .A_REN       (port_read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_memory_enable),
        .A_BIST_WEN  (bist_port_write),
        .A_BIST_REN  (bist_port_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  ({32{bist_odd, bist_even}}),
        .A_BIST_BM   ({64{1'b1}})
    );

    // -------------------------------------------------------------------------
    // Memory test compare
    // -------------------------------------------------------------------------

    rast_mbist_check #(
        .WIDTH (64)
    ) u_check (
        .clk         (clk),
        .rst_n       (rst_n),
        .restart     (check_restart),
        .strobe      (check_strobe),
        .expect_even (check_even),
        .expect_odd  (check_odd),
        .capture     (capture),
        .fail        (fail)
    );

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    // BIST_EN has no timing arc, so it may change only with every enable of
    // the macro low in the cycle before the edge and in the cycle after
    logic enable_any;
    logic enable_before;
    logic bist_enable_before;

    assign enable_any = memory_enable || bist_memory_enable;

    always_ff @(posedge clk) begin
        enable_before      <= enable_any;
        bist_enable_before <= bist_enable;
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(bist_enable != bist_enable_before && (enable_any || enable_before)))
                else $error("rast_sram_edge: BIST_EN changed next to an access");
            assert (!(bist_enable && memory_enable))
                else $error("rast_sram_edge: functional access during the memory test");
            assert (!(bist_read && bist_write))
                else $error("rast_sram_edge: test read and write in one cycle");
        end
    end

endmodule
