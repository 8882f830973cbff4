// =============================================================================
// rast_tb_sram_2p.sv    Cell store SRAM model with fault injection
// =============================================================================
`timescale 1ns/1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  import rast_tb_sram::*;

  localparam int WIDTH = 32;

  // ===========================================================================
  // Port selection
  // ===========================================================================
  // Each port's BIST_EN selects its BIST pins and BIST clock pin, as in the kit
  wire             a_bist    = (A_BIST_EN == 1'b1);
  wire             a_clock   = a_bist ? A_BIST_CLK  : A_CLK;
  wire             a_enable  = a_bist ? A_BIST_MEN  : A_MEN;
  wire             a_write   = a_bist ? A_BIST_WEN  : A_WEN;
  wire             a_read    = a_bist ? A_BIST_REN  : A_REN;
  wire [8:0]       a_address = a_bist ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] a_data    = a_bist ? A_BIST_DIN  : A_DIN;
  wire [WIDTH-1:0] a_mask    = a_bist ? A_BIST_BM   : A_BM;

  wire             b_bist    = (B_BIST_EN == 1'b1);
  wire             b_clock   = b_bist ? B_BIST_CLK  : B_CLK;
  wire             b_enable  = b_bist ? B_BIST_MEN  : B_MEN;
  wire             b_write   = b_bist ? B_BIST_WEN  : B_WEN;
  wire             b_read    = b_bist ? B_BIST_REN  : B_REN;
  wire [8:0]       b_address = b_bist ? B_BIST_ADDR : B_ADDR;
  wire [WIDTH-1:0] b_data    = b_bist ? B_BIST_DIN  : B_DIN;
  wire [WIDTH-1:0] b_mask    = b_bist ? B_BIST_BM   : B_BM;

  // ===========================================================================
  // Instance
  // ===========================================================================
  int number = -1;

  initial
    number = register_instance($sformatf("%m"));

  // ===========================================================================
  // Array
  // ===========================================================================
  // A read and a write of one address in one cycle read the old word
  logic [WIDTH-1:0] memory [WORDS];
  logic [WIDTH-1:0] a_read_word;
  logic [WIDTH-1:0] b_read_word;

  assign A_DOUT = a_read_word;
  assign B_DOUT = b_read_word;

  // Fault of the running test, taken when BIST_EN is first seen high.
  // Read-path faults act on port A reads, write-path faults on port B writes.
  fault_t live_fault   = '0;
  bit     live         = 1'b0;
  bit     write_seen   = 1'b0;
  bit     read_seen    = 1'b0;
  bit     history      = 1'b0;

  function automatic logic [WIDTH-1:0] stored_word(int target, logic [WIDTH-1:0] word);
    logic [63:0] result;
    result = 64'(word);
    if (live && b_bist && live_fault.write_path && live_fault.kind != DECODER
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
    if (live && a_bist && !live_fault.write_path && live_fault.kind == DECODER
        && target == int'(live_fault.alias_address))
      source = int'(live_fault.address);
    stored = 64'(memory[source]);
    result = stored;
    if (live && a_bist && !live_fault.write_path && live_fault.kind != DECODER && live_fault.kind != NONE
        && source == int'(live_fault.address)) begin
      result    = read_effect(live_fault, read_seen, history, stored);
      history   = read_history(live_fault, stored, result);
      read_seen = 1'b1;
    end
    return result[WIDTH-1:0];
  endfunction

  always @(posedge a_clock) begin
    logic [WIDTH-1:0] word;
    if (a_enable && a_write) begin
      word = (memory[a_address] & ~a_mask) | (a_data & a_mask);
      memory[a_address] <= word;
      if (a_read)
        a_read_word <= word;
    end else if (a_enable && a_read) begin
      a_read_word <= fetched_word(int'(a_address));
    end
  end

  always @(posedge b_clock) begin
    logic [WIDTH-1:0] word;
    if (b_enable && b_write) begin
      word = (memory[b_address] & ~b_mask) | (b_data & b_mask);
      memory[b_address] <= stored_word(int'(b_address), word);
      if (live && b_bist && live_fault.write_path && live_fault.kind == DECODER
          && b_address == live_fault.alias_address)
        memory[live_fault.address] <= word;
      if (b_read)
        b_read_word <= word;
    end else if (b_enable && b_read) begin
      b_read_word <= memory[b_address];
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

  wire bist              = a_bist || b_bist;
  wire functional_access = A_MEN || A_WEN || A_REN || B_MEN || B_WEN || B_REN;
  wire bist_access       = A_BIST_MEN || A_BIST_WEN || A_BIST_REN || B_BIST_MEN || B_BIST_WEN || B_BIST_REN;
  wire any_access        = functional_access || bist_access;
  wire a_operation       = A_BIST_MEN && (A_BIST_WEN || A_BIST_REN);
  wire b_operation       = B_BIST_MEN && (B_BIST_WEN || B_BIST_REN);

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
      if (!(A_BIST_MEN && A_BIST_REN && !A_BIST_WEN) || A_BIST_ADDR != 9'(expected_address) || b_operation)
        fail($sformatf("SRAM %0d expected %s on port A, saw A MEN %b WEN %b REN %b address %0d, B MEN %b WEN %b",
                       number, operation_text(step), A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR,
                       B_BIST_MEN, B_BIST_WEN));
      read_pending  = 1'b1;
      read_number   = step;
      read_expected = pattern(value, background)[WIDTH-1:0];
    end else begin
      if (!(B_BIST_MEN && B_BIST_WEN) || B_BIST_ADDR != 9'(expected_address) || a_operation)
        fail($sformatf("SRAM %0d expected %s on port B, saw B MEN %b WEN %b address %0d, A MEN %b REN %b",
                       number, operation_text(step), B_BIST_MEN, B_BIST_WEN, B_BIST_ADDR,
                       A_BIST_MEN, A_BIST_REN));
      if (B_BIST_DIN != pattern(value, background)[WIDTH-1:0] || B_BIST_BM != '1)
        fail($sformatf("SRAM %0d expected %s, saw data %h mask %h", number,
                       operation_text(step), B_BIST_DIN, B_BIST_BM));
    end
  endtask

  always @(posedge A_CLK) begin
    if (checking && number >= 0) begin
      // Read data of the previous cycle's test read
      if (read_pending && a_read_word != read_expected && first_bad_read[number] == NO_FAILURE)
        first_bad_read[number] = read_number;
      read_pending = 1'b0;

      if (scan_enable && any_access)
        fail($sformatf("SRAM %0d enable high with scan_en high", number));

      // The macro does not resolve a read and a write of one address
      if (bist && A_BIST_MEN && A_BIST_REN && B_BIST_MEN && B_BIST_WEN && A_BIST_ADDR == B_BIST_ADDR)
        fail($sformatf("SRAM %0d test reads and writes address %0d in one cycle", number, A_BIST_ADDR));

      if (a_bist != b_bist)
        fail($sformatf("SRAM %0d A_BIST_EN %b and B_BIST_EN %b differ", number, a_bist, b_bist));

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
          if (a_operation || b_operation)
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
