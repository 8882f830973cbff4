// =============================================================================
// rast_sram_edge.sv    Edge store wrapper, 512x64 single-port SRAM
// =============================================================================

module rast_sram_edge (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    // Enables are held off during scan shift
    logic memory_enable;
    logic port_write;
    logic port_read;

    assign memory_enable = enable & ~scan_en;
    assign port_write    = memory_enable & write_enable;
    assign port_read     = memory_enable & ~write_enable;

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
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
