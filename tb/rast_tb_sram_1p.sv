// =============================================================================
// rast_tb_sram_1p.sv    Edge store SRAM model with fault injection
// =============================================================================
`timescale 1ns/1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  import rast_tb_sram::*;

  localparam int WIDTH = 64;

  // ===========================================================================
  // Port selection
  // ===========================================================================
  // BIST_EN selects the BIST pins and the BIST clock pin, as in the kit
  wire             bist     = (A_BIST_EN == 1'b1);
  wire             clock    = bist ? A_BIST_CLK  : A_CLK;
  wire             enable   = bist ? A_BIST_MEN  : A_MEN;
  wire             write    = bist ? A_BIST_WEN  : A_WEN;
  wire             read     = bist ? A_BIST_REN  : A_REN;
  wire [8:0]       address  = bist ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] data     = bist ? A_BIST_DIN  : A_DIN;
  wire [WIDTH-1:0] mask     = bist ? A_BIST_BM   : A_BM;

  // ===========================================================================
  // Instance
  // ===========================================================================
  int number = -1;

  initial
    number = register_instance($sformatf("%m"));

  // ===========================================================================
  // Array
  // ===========================================================================
  logic [WIDTH-1:0] memory [WORDS];
  logic [WIDTH-1:0] read_word;

  assign A_DOUT = read_word;

  // Fault of the running test, taken when BIST_EN is first seen high
  fault_t live_fault   = '0;
  bit     live         = 1'b0;
  bit     write_seen   = 1'b0;
  bit     read_seen    = 1'b0;
  bit     history      = 1'b0;

  function automatic logic [WIDTH-1:0] stored_word(int target, logic [WIDTH-1:0] word);
    logic [63:0] result;
    result = 64'(word);
    if (live && bist && live_fault.write_path && live_fault.kind != DECODER
        && target == int'(live_fault.address)) begin
      result     = write_effect(live_fault, write_seen, 64'(memory[target]), result);
      write_seen = 1'b1;
    end
    return result[WIDTH-1:0];
  endfunction

  function automatic logic [WIDTH-1:0] fetched_word(int target);
    int          source;
    logic [63:0] stored;
    logic [63:0] result;
    source = target;
    if (live && bist && !live_fault.write_path && live_fault.kind == DECODER
        && target == int'(live_fault.alias_address))
      source = int'(live_fault.address);
    stored = 64'(memory[source]);
    result = stored;
    if (live && bist && !live_fault.write_path && live_fault.kind != DECODER && live_fault.kind != NONE
        && source == int'(live_fault.address)) begin
      result    = read_effect(live_fault, read_seen, history, stored);
      history   = read_history(live_fault, stored, result);
      read_seen = 1'b1;
    end
    return result[WIDTH-1:0];
  endfunction

  always @(posedge clock) begin
    logic [WIDTH-1:0] word;
    if (enable && write) begin
      word = (memory[address] & ~mask) | (data & mask);
      memory[address] <= stored_word(int'(address), word);
      if (live && bist && live_fault.write_path && live_fault.kind == DECODER
          && address == live_fault.alias_address)
        memory[live_fault.address] <= word;
      if (read)
        read_word <= word;
    end else if (enable && read) begin
      read_word <= fetched_word(int'(address));
    end
  end

  // ===========================================================================
  // Checks at the macro
  // ===========================================================================
  bit     primed        = 1'b0;
  bit     last_bist     = 1'b0;
  bit     last_access   = 1'b0;
  int     seen_resets   = 0;
  int     test_resets   = 0;
  int     position      = 0;
  bit     read_pending  = 1'b0;
  int     read_number   = 0;
  logic [WIDTH-1:0] read_expected;

  wire functional_access = A_MEN || A_WEN || A_REN;
  wire bist_access       = A_BIST_MEN || A_BIST_WEN || A_BIST_REN;
  wire any_access        = functional_access || bist_access;

  // No enable while scan_en is high, checked between clock edges too
  always @(rast_tb_sram::scan_enable) begin
    #0.25;
    if (checking && scan_enable && any_access)
      fail($sformatf("SRAM %0d enable high with scan_en high", number));
  end

  task automatic check_operation(int step);
    bit background;
    int element;
    int expected_address;
    bit is_read;
    bit value;
    march_operation(step, background, element, expected_address, is_read, value);
    if (is_read) begin
      if (!(A_BIST_MEN && A_BIST_REN && !A_BIST_WEN) || A_BIST_ADDR != 9'(expected_address))
        fail($sformatf("SRAM %0d expected %s, saw MEN %b WEN %b REN %b address %0d", number,
                       operation_text(step), A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR));
      read_pending  = 1'b1;
      read_number   = step;
      read_expected = pattern(value, background)[WIDTH-1:0];
    end else begin
      if (!(A_BIST_MEN && A_BIST_WEN) || A_BIST_ADDR != 9'(expected_address))
        fail($sformatf("SRAM %0d expected %s, saw MEN %b WEN %b REN %b address %0d", number,
                       operation_text(step), A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR));
      if (A_BIST_DIN != pattern(value, background)[WIDTH-1:0] || A_BIST_BM != '1)
        fail($sformatf("SRAM %0d expected %s, saw data %h mask %h", number,
                       operation_text(step), A_BIST_DIN, A_BIST_BM));
    end
  endtask

  always @(posedge A_CLK) begin
    if (checking && number >= 0) begin
      // Read data of the previous cycle's test read
      if (read_pending && read_word != read_expected && first_bad_read[number] == NO_FAILURE)
        first_bad_read[number] = read_number;
      read_pending = 1'b0;

      if (scan_enable && any_access)
        fail($sformatf("SRAM %0d enable high with scan_en high", number));

      // BIST_EN changes only between cycles with no access
      if (primed && seen_resets == core_resets && bist != last_bist && (any_access || last_access))
        fail($sformatf("SRAM %0d BIST_EN %s at an edge with an access in the cycle before or after",
                       number, bist ? "rose" : "fell"));

      // Test sequence, one operation a cycle between two idle cycles
      if (bist) begin
        if (!last_bist || !primed) begin
          position    = 0;
          test_resets = core_resets;
          live_fault  = fault[number];
          live        = 1'b1;
          write_seen  = 1'b0;
          read_seen   = 1'b0;
          history     = 1'b0;
          first_bad_read[number] = NO_FAILURE;
          enable_rise[number]    = $realtime;
          tests_started[number]++;
        end
        position++;
        if (functional_access)
          fail($sformatf("SRAM %0d functional enable high while BIST_EN is high", number));
        if (position > ENABLED_CYCLES)
          fail($sformatf("SRAM %0d BIST_EN high for more than %0d cycles", number, ENABLED_CYCLES));
        else if (position == 1 || position == ENABLED_CYCLES) begin
          if (A_BIST_MEN && (A_BIST_WEN || A_BIST_REN))
            fail($sformatf("SRAM %0d operation in cycle %0d of BIST_EN", number, position));
        end else
          check_operation(position - 2);
      end else if (last_bist && primed) begin
        live                = 1'b0;
        enable_fall[number] = $realtime;
        if (test_resets == core_resets) begin
          if (position != ENABLED_CYCLES)
            fail($sformatf("SRAM %0d BIST_EN high for %0d cycles, not %0d", number, position, ENABLED_CYCLES));
          tests_completed[number]++;
        end
      end

      primed      = 1'b1;
      seen_resets = core_resets;
      last_bist   = bist;
      last_access = any_access;
    end
  end

endmodule
