// =============================================================================
// rast_reset_x_tb.sv    Four-state check of control outputs after reset
// =============================================================================
`timescale 1ns/1ps

module rast_reset_x_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================
  localparam int  LANES         = 4;
  localparam int  CELL_WORDS    = 512;
  localparam int  EDGE_WORDS    = 512;
  localparam real CLK_PERIOD    = 8.417;
  localparam real PCLK_PERIOD   = 20.0;
  localparam real RESET_START   = 1.0;
  localparam real RESET_LENGTH  = 60.0;
  localparam int  IDLE_CYCLES   = 640;
  localparam int  DRAIN_CYCLES  = 200;
  localparam int  BAND_BEATS    = 4;
  localparam int  BAND_SPANS    = 8;
  localparam int  BAND_TIMEOUT  = 20000;
  localparam int  READY_TIMEOUT = 2000;
  localparam int  APB_TIMEOUT   = 64;
  localparam int  REPORT_LIMIT  = 20;
  localparam real WATCHDOG_NS   = 1000000.0;

  localparam bit [11:0] ADDR_ID        = 12'h000;
  localparam bit [11:0] ADDR_STATUS    = 12'h004;
  localparam bit [11:0] ADDR_CONFIG    = 12'h008;
  localparam bit [11:0] ADDR_BANDS_IN  = 12'h010;
  localparam bit [11:0] ADDR_SPANS_OUT = 12'h024;
  localparam bit [11:0] ADDR_METAL_REV = 12'h058;
  localparam bit [31:0] ID_VALUE       = 32'h4D52_0102;

  // Metal revision of the release, or +metal_rev=HH (hex) for a layout that
  // a metal-only change has set
  bit [7:0] metal_rev = 8'h00;

  initial begin
    string  text;
    integer value;
    if ($value$plusargs("metal_rev=%s", text)) begin
      value     = text.atohex();
      metal_rev = value[7:0];
    end
  end

  // ===========================================================================
  // Clocks
  // ===========================================================================
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #2.0;
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin
    #5.0;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
  // Resets start unknown and fall at RESET_START. Data inputs are X whenever
  // their valid or select is low.
  logic         rst_n;
  logic         presetn;
  logic         edge_valid  = 1'b0;
  logic         edge_first  = 1'bx;
  logic         edge_last   = 1'bx;
  logic [63:0]  edge_data   = 'x;
  wire          edge_ready;
  wire          span_valid;
  logic         span_ready  = 1'b1;
  wire          span_last;
  wire  [127:0] span_data;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'bx;
  logic         apb_pwrite  = 1'bx;
  logic [11:0]  apb_paddr   = 'x;
  logic [31:0]  apb_pwdata  = 'x;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en     = 1'b0;
  logic         scan_mode   = 1'b0;
  logic [7:0]   scan_in     = 'x;
  wire  [7:0]   scan_out;

  monoceros_rast dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .edge_valid  (edge_valid),
    .edge_ready  (edge_ready),
    .edge_first  (edge_first),
    .edge_last   (edge_last),
    .edge_data   (edge_data),
    .span_valid  (span_valid),
    .span_ready  (span_ready),
    .span_last   (span_last),
    .span_data   (span_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // SRAM start state
  // ===========================================================================
  // The kit models leave their arrays uninitialised, so every word must read
  // all X before the first clock edge. A model that fills its array would
  // hide an unknown read, so a known word is a failure.
  int unknown_words = 0;
  int known_words   = 0;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_edge_check
    initial begin
      #0.5;
      for (int i = 0; i < EDGE_WORDS; i++) begin
        if (bank == 0 && dut.u_setup.u_edge_sram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] === 64'bx ||
            bank == 1 && dut.u_setup.u_edge_sram1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] === 64'bx)
          unknown_words++;
        else
          known_words++;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_cell_check
    for (genvar store = 0; store < 2; store++) begin : gen_store
      initial begin
        #0.5;
        for (int i = 0; i < CELL_WORDS; i++) begin
          if (dut.gen_lane[lane].u_lane.g_store[store].u_store.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] === 32'bx)
            unknown_words++;
          else
            known_words++;
        end
      end
    end
  end

  // ===========================================================================
  // Unknown checks
  // ===========================================================================
  bit     checking    = 1'b0;
  int     unknowns    = 0;
  int     errors      = 0;
  longint clk_edges   = 0;
  longint pclk_edges  = 0;
  int     beats       = 0;
  int     last_beats  = 0;
  int     spans       = 0;
  int     apb_reads   = 0;

  function automatic void unknown(string name, logic [127:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("UNKNOWN %s = %h at %0.3f ns", name, value, $realtime);
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %s at %0.3f ns", text, $realtime);
  endfunction

  // Core outputs, sampled as the receiver registers them
  always @(posedge clk) begin
    if (checking) begin
      clk_edges++;
      if ($isunknown(edge_ready))
        unknown("edge_ready", edge_ready);
      if ($isunknown(span_valid))
        unknown("span_valid", span_valid);
      if ($isunknown(scan_out))
        unknown("scan_out", scan_out);
      if (span_valid === 1'b1) begin
        if ($isunknown(span_last))
          unknown("span_last", span_last);
        if ($isunknown(span_data))
          unknown("span_data", span_data);
        if (span_ready === 1'b1) begin
          $display("BEAT %h last %b at %0.3f ns", span_data, span_last, $realtime);
          beats++;
          spans += span_data[63] + span_data[127];
          if (span_last === 1'b1)
            last_beats++;
        end
      end
    end
  end

  // APB outputs
  always @(posedge pclk) begin
    if (checking) begin
      pclk_edges++;
      if ($isunknown(apb_pready))
        unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr))
        unknown("apb_pslverr", apb_pslverr);
      if (apb_pready === 1'b1 && $isunknown(apb_prdata))
        unknown("apb_prdata", apb_prdata);
    end
  end

  // ===========================================================================
  // Edge stream
  // ===========================================================================
  task automatic send_record(input bit first, input bit last, input logic [63:0] data);
    int wait_cycles;
    @(negedge clk);
    edge_valid = 1'b1;
    edge_first = first;
    edge_last  = last;
    edge_data  = data;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (edge_ready !== 1'b1 && wait_cycles < READY_TIMEOUT);
    if (edge_ready !== 1'b1)
      error("edge_ready never rose");
  endtask

  task automatic end_records();
    @(negedge clk);
    edge_valid = 1'b0;
    edge_first = 1'bx;
    edge_last  = 1'bx;
    edge_data  = 'x;
  endtask

  // Record fields {y1, x1, y0, x0}, each Q12.4
  function automatic logic [63:0] record(int x0, int y0, int x1, int y1);
    return {16'(y1), 16'(x1), 16'(y0), 16'(x0)};
  endfunction

  // Header at top row 0, then the sides of a box from x = 10.5 to 20 over
  // rows 2 to 5 and its horizontal bottom, which the setup drops. Each row
  // gives one partly covered and one fully covered span.
  task automatic send_band();
    send_record(1'b1, 1'b0, record(0, 0, 0, 0));
    send_record(1'b0, 1'b0, record(168, 32, 168, 96));
    send_record(1'b0, 1'b0, record(168, 96, 320, 96));
    send_record(1'b0, 1'b1, record(320, 96, 320, 32));
    end_records();
  endtask

  // ===========================================================================
  // APB
  // ===========================================================================
  task automatic apb_read(input bit [11:0] address, output logic [31:0] data, output logic error_flag);
    int wait_cycles;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge pclk);
      wait_cycles++;
    end while (apb_pready !== 1'b1 && wait_cycles < APB_TIMEOUT);
    data       = apb_prdata;
    error_flag = apb_pslverr;
    if (apb_pready !== 1'b1)
      error($sformatf("APB read of 0x%03h never completed", address));
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'bx;
    apb_pwrite  = 1'bx;
    apb_paddr   = 'x;
    apb_reads++;
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] expected);
    logic [31:0] data;
    logic        error_flag;
    apb_read(address, data, error_flag);
    $display("APB read 0x%03h: data %h, pslverr %b", address, data, error_flag);
    if (error_flag !== 1'b0)
      error($sformatf("APB read of 0x%03h answered pslverr %b", address, error_flag));
    if (data !== expected)
      error($sformatf("APB read of 0x%03h gave %h, expected %h", address, data, expected));
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  initial begin
    #WATCHDOG_NS;
    $display("RESET_X FAIL: watchdog at %0.3f ns", $realtime);
    $fatal(1, "watchdog");
  end

  initial begin
    longint band_cycles;

    #RESET_START;
    rst_n   = 1'b0;
    presetn = 1'b0;
    checking = 1'b1;

    #1.0;
    if (dut.LANES != LANES)
      error($sformatf("bench built for %0d lanes, design has %0d", LANES, dut.LANES));
    if (unknown_words != (2 * LANES * CELL_WORDS + 2 * EDGE_WORDS) || known_words != 0)
      error($sformatf("SRAM arrays start with %0d unknown and %0d known words", unknown_words, known_words));

    #(RESET_LENGTH - 1.0);
    rst_n   = 1'b1;
    presetn = 1'b1;

    fork
      repeat (IDLE_CYCLES) @(posedge clk);
      begin
        repeat (4) @(posedge pclk);
        apb_expect(ADDR_ID, ID_VALUE);
        apb_expect(ADDR_METAL_REV, {24'd0, metal_rev});
        apb_expect(ADDR_STATUS, 32'd0);
        apb_expect(ADDR_CONFIG, 32'd0);
      end
    join

    send_band();
    band_cycles = 0;
    while (last_beats == 0 && band_cycles < BAND_TIMEOUT) begin
      @(posedge clk);
      band_cycles++;
    end
    repeat (DRAIN_CYCLES) @(posedge clk);
    if (last_beats != 1 || beats != BAND_BEATS || spans != BAND_SPANS)
      error($sformatf("band gave %0d beats, %0d with span_last, and %0d spans", beats, last_beats, spans));

    apb_expect(ADDR_BANDS_IN, 32'd1);
    apb_expect(ADDR_SPANS_OUT, spans);
    apb_expect(ADDR_STATUS, 32'd0);
    repeat (4) @(posedge pclk);
    checking = 1'b0;

    if (unknowns == 0 && errors == 0) begin
      $display("RESET_X PASS: unknowns 0, errors 0, clk edges %0d, pclk edges %0d, beats %0d, spans %0d, APB reads %0d",
               clk_edges, pclk_edges, beats, spans, apb_reads);
      $finish;
    end
    $display("RESET_X FAIL: unknowns %0d, errors %0d, clk edges %0d, pclk edges %0d, beats %0d, spans %0d, APB reads %0d",
             unknowns, errors, clk_edges, pclk_edges, beats, spans, apb_reads);
    $fatal(1, "unknown or failed output");
  end

endmodule
