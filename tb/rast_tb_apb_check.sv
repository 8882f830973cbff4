// =============================================================================
// rast_tb_apb_check.sv    APB slave output and reset rules
// =============================================================================
`timescale 1ns/1ps

module rast_tb_apb_check (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  bit          armed         = 1'b0;
  int          since_release = 0;
  bit          reset_moved   = 1'b0;
  bit          mid_valid     = 1'b0;
  logic [33:0] mid_outputs   = '0;

  // The caller runs on to its next wait after $finish, so only the first
  // failure is reported.
  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s at %0.3f ns", reason, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset edges
  // ---------------------------------------------------------------------------
  always @(negedge presetn) begin
    since_release = 0;
    reset_moved   = 1'b1;
    armed         = 1'b1;
  end

  always @(posedge presetn or rst_n)
    reset_moved = 1'b1;

  // ---------------------------------------------------------------------------
  // Rules at each clock edge
  // ---------------------------------------------------------------------------
  always @(posedge pclk) begin
    if (armed) begin
      if ($isunknown({apb_pready, apb_pslverr}))
        fail("apb_pready or apb_pslverr unknown");
      if (apb_psel && apb_penable && apb_pready && $isunknown(apb_prdata))
        fail("apb_prdata unknown at a transfer");

      // No transfer completes while the slave is held in reset.
      if ((!presetn || since_release < 2) && apb_psel && apb_penable && apb_pready)
        fail("APB transfer completed in APB reset or in the two cycles after it");

      if (mid_valid && !reset_moved && {apb_prdata, apb_pready, apb_pslverr} !== mid_outputs)
        fail("APB outputs changed between pclk edges");

      if (presetn && since_release < 1000)
        since_release++;
    end

    reset_moved = 1'b0;
    mid_valid   = 1'b0;
    #1.0;
    mid_outputs = {apb_prdata, apb_pready, apb_pslverr};
    mid_valid   = armed && !reset_moved;
  end

endmodule
