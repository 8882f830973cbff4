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

// Tie cells, as the metal revision bits instantiate them
module sg13g2_tiehi (
  output wire L_HI
);

  assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
  output wire L_LO
);

  assign L_LO = 1'b0;

endmodule
