// =============================================================================
// rast_sram_cell.sv    Cell store wrapper, 512x32 two-port SRAM
// =============================================================================

module rast_sram_cell (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data,
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,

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
    input  logic [31:0] capture,
    output logic        fail
);

    // Port A reads and port B writes, in the test too. Enables are held off
    // during scan shift, the test's included.
    logic port_a_enable;
    logic port_b_enable;
    logic bist_port_a_enable;
    logic bist_port_b_enable;

    assign port_a_enable      = read_enable & ~scan_en;
    assign port_b_enable      = write_enable & ~scan_en;
    assign bist_port_a_enable = bist_read & ~scan_en;
    assign bist_port_b_enable = bist_write & ~scan_en;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (port_a_enable),
        .A_WEN       (1'b0),
        .A_REN       (port_a_enable),
        .A_ADDR      (read_address),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_port_a_enable),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (bist_port_a_enable),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (port_b_enable),
        .B_WEN       (port_b_enable),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_enable),
        .B_BIST_MEN  (bist_port_b_enable),
        .B_BIST_WEN  (bist_port_b_enable),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (bist_address),
        .B_BIST_DIN  ({16{bist_odd, bist_even}}),
        .B_BIST_BM   ({32{1'b1}})
    );

    // -------------------------------------------------------------------------
    // Memory test compare
    // -------------------------------------------------------------------------

    rast_mbist_check #(
        .WIDTH (32)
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
    // the macro low in the cycle before the edge and in the cycle after. The
    // test never reads and writes in one cycle, because the macro does not
    // resolve a read and a write of one address.
    logic enable_any;
    logic enable_before;
    logic bist_enable_before;

    assign enable_any = port_a_enable || port_b_enable || bist_port_a_enable || bist_port_b_enable;

    always_ff @(posedge clk) begin
        enable_before      <= enable_any;
        bist_enable_before <= bist_enable;
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(bist_enable != bist_enable_before && (enable_any || enable_before)))
                else $error("rast_sram_cell: BIST_EN changed next to an access");
            assert (!(bist_enable && (port_a_enable || port_b_enable)))
                else $error("rast_sram_cell: functional access during the memory test");
            assert (!(bist_read && bist_write))
                else $error("rast_sram_cell: test read and write in one cycle");
        end
    end

endmodule
