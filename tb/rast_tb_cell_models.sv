// =============================================================================
// rast_tb_cell_models.sv    Kit cell models for the probed Verilator build
// =============================================================================

// The kit's own model is built on primitives that Verilator does not read.
// This one has the same function: the enable is latched while CLK is low.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE || SCE;

  assign GCLK = CLK && enable_latched;

endmodule
