// =============================================================================
// rast_tb_stream_check.sv    Edge and span stream handshake rules
// =============================================================================
`timescale 1ns/1ps

module rast_tb_stream_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         edge_valid,
  input  logic         edge_ready,
  input  logic         span_valid,
  input  logic         span_ready,
  input  logic         span_last,
  input  logic [127:0] span_data
);

  bit           armed         = 1'b0;
  int           since_release = 0;
  bit           held          = 1'b0;
  logic         held_last     = 1'b0;
  logic [127:0] held_data     = '0;
  bit           reset_moved   = 1'b0;
  logic         mid_ready     = 1'b0;
  logic         mid_last      = 1'b0;
  logic [127:0] mid_data      = '0;
  bit           mid_valid     = 1'b0;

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
  always @(negedge rst_n) begin
    since_release = 0;
    held          = 1'b0;
    reset_moved   = 1'b1;
    armed         = 1'b1;
    #0.1;
    if (edge_ready !== 1'b0 || span_valid !== 1'b0)
      fail("edge_ready or span_valid still high 0.1 ns after rst_n fell");
  end

  always @(posedge rst_n)
    reset_moved = 1'b1;

  // ---------------------------------------------------------------------------
  // Rules at each clock edge
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (armed) begin
      if ($isunknown({edge_ready, span_valid}))
        fail("edge_ready or span_valid unknown");
      if (span_valid === 1'b1 && $isunknown({span_last, span_data}))
        fail("span_last or span_data unknown in a valid beat");

      if (!rst_n || since_release < 2) begin
        if (edge_ready !== 1'b0)
          fail("edge_ready high in core reset or in the two cycles after it");
        if (span_valid !== 1'b0)
          fail("span_valid high in core reset or in the two cycles after it");
      end

      if (held && rst_n && !reset_moved) begin
        if (span_valid !== 1'b1)
          fail("span_valid fell without a transfer");
        else if (span_last !== held_last || span_data !== held_data)
          fail("span beat changed while span_ready was low");
      end

      // Outputs must not move between clock edges
      if (mid_valid && !reset_moved) begin
        if (span_last !== mid_last || span_data !== mid_data)
          fail("span_data or span_last changed between clock edges");
        if (edge_ready !== mid_ready)
          fail("edge_ready changed between clock edges");
      end

      held      = rst_n && span_valid && !span_ready;
      held_last = span_last;
      held_data = span_data;
      if (rst_n && since_release < 1000)
        since_release++;
    end

    reset_moved = 1'b0;
    mid_valid   = 1'b0;
    #0.5;
    mid_ready   = edge_ready;
    mid_last    = span_last;
    mid_data    = span_data;
    mid_valid   = armed && !reset_moved;
  end

endmodule
