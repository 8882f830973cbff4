// =============================================================================
// rast_tb_sram_pkg.sv    Fault table shared by the SRAM models
// =============================================================================
`timescale 1ns/1ps

package rast_tb_sram;

  // ===========================================================================
  // Memory test figures
  // ===========================================================================
  localparam int SRAMS          = 10;
  localparam int WORDS          = 512;
  localparam int ENABLED_CYCLES = 10242;
  localparam int OPERATIONS     = 10240;
  localparam int NO_FAILURE     = -1;

  // ===========================================================================
  // Fault descriptor
  // ===========================================================================
  // The same 30 bits as a fault word of tests/cases/mbist.tests.hex
  typedef struct packed {
    logic [8:0] alias_address;
    logic [8:0] address;
    logic [5:0] bit_index;
    logic       rising;
    logic       write_path;
    logic [3:0] kind;
  } fault_t;

  localparam logic [3:0] NONE           = 4'd0;
  localparam logic [3:0] STUCK_0        = 4'd1;
  localparam logic [3:0] STUCK_1        = 4'd2;
  localparam logic [3:0] NO_RISE        = 4'd3;
  localparam logic [3:0] NO_FALL        = 4'd4;
  localparam logic [3:0] DECODER        = 4'd5;
  localparam logic [3:0] COUPLE_FORCE_0 = 4'd6;
  localparam logic [3:0] COUPLE_FORCE_1 = 4'd7;
  localparam logic [3:0] COUPLE_INVERT  = 4'd8;

  // ===========================================================================
  // Shared state
  // ===========================================================================
  // Set by the bench
  fault_t fault       [SRAMS] = '{default: '0};
  bit     checking            = 1'b0;
  bit     scan_enable         = 1'b0;
  int     core_resets         = 0;

  // Set by the SRAM models
  int     instances       [SRAMS] = '{default: 0};
  int     tests_started   [SRAMS] = '{default: 0};
  int     tests_completed [SRAMS] = '{default: 0};
  int     first_bad_read  [SRAMS] = '{default: NO_FAILURE};
  real    enable_rise     [SRAMS] = '{default: 0.0};
  real    enable_fall     [SRAMS] = '{default: 0.0};
  bit     failed                  = 1'b0;

  // The caller runs on to its next wait after $finish, so only the first
  // failure is reported.
  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s at %0.3f ns", reason, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // ===========================================================================
  // SRAM number from the instance name
  // ===========================================================================
  // Names differ between RTL and netlists only in escapes and prefixes, so the
  // number is taken from the wrapper and generate names inside the path.
  function automatic int index_after(string path, string key);
    int value;
    int start;
    start = -1;
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key) begin
        start = i + key.len();
        break;
      end
    if (start < 0 || start >= path.len())
      return -1;
    value = 0;
    for (int i = start; i < path.len() && path[i] != "]"; i++) begin
      if (path[i] < "0" || path[i] > "9")
        return -1;
      value = 10 * value + int'(path[i] - "0");
    end
    return value;
  endfunction

  function automatic bit holds(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int sram_number(string path);
    int lane;
    int store;
    if (holds(path, "u_edge_sram0"))
      return 0;
    if (holds(path, "u_edge_sram1"))
      return 1;
    lane  = index_after(path, "gen_lane[");
    store = index_after(path, "g_store[");
    if (lane < 0 || lane > 3 || store < 0 || store > 1)
      return -1;
    return 2 + 2 * lane + store;
  endfunction

  function automatic int register_instance(string path);
    int number;
    number = sram_number(path);
    if (number < 0)
      fail($sformatf("SRAM model cannot tell its SRAM number from %s", path));
    else
      instances[number]++;
    return number;
  endfunction

  // ===========================================================================
  // March C- sequence
  // ===========================================================================
  function automatic logic [63:0] pattern(bit value, bit background);
    logic [63:0] word;
    for (int i = 0; i < 64; i++)
      word[i] = value ^ (background & i[0]);
    return word;
  endfunction

  // Operation number of a test, from 0, as the macro sees it
  function automatic void march_operation(input int number, output bit background,
                                          output int element, output int address,
                                          output bit is_read, output bit value);
    int rest;
    int step;
    background = number >= OPERATIONS / 2;
    rest       = number % (OPERATIONS / 2);
    if (rest < WORDS) begin
      element = 0;
      address = rest;
      is_read = 1'b0;
      value   = 1'b0;
      return;
    end
    rest -= WORDS;
    if (rest >= 8 * WORDS) begin
      element = 5;
      address = rest - 8 * WORDS;
      is_read = 1'b1;
      value   = 1'b0;
      return;
    end
    element = 1 + rest / (2 * WORDS);
    step    = rest % (2 * WORDS);
    address = step / 2;
    if (element >= 3)
      address = WORDS - 1 - address;
    is_read = (step % 2) == 0;
    value   = is_read ? (element % 2 == 0) : (element % 2 == 1);
  endfunction

  function automatic string operation_text(int number);
    bit    background;
    int    element;
    int    address;
    bit    is_read;
    bit    value;
    string action;
    march_operation(number, background, element, address, is_read, value);
    if (is_read)
      action = "read";
    else
      action = "write";
    return $sformatf("operation %0d (background %0d, element %0d, %s %0d at address %0d)",
                     number, background, element, action, value, address);
  endfunction

  // ===========================================================================
  // Fault effects
  // ===========================================================================
  function automatic bit triggered(bit rising, bit old_bit, bit new_bit);
    return rising ? (!old_bit && new_bit) : (old_bit && !new_bit);
  endfunction

  function automatic bit coupled(fault_t entry, bit value);
    case (entry.kind)
      COUPLE_FORCE_0: return 1'b0;
      COUPLE_FORCE_1: return 1'b1;
      default:        return !value;
    endcase
  endfunction

  // Word that a write through the faulty path leaves in the faulty word.
  // Transition and coupling faults act from the second write of the test.
  function automatic logic [63:0] write_effect(fault_t entry, bit started, logic [63:0] old_word,
                                               logic [63:0] new_word);
    logic [63:0] word;
    int          j;
    word = new_word;
    j    = int'(entry.bit_index);
    case (entry.kind)
      STUCK_0: word[j] = 1'b0;
      STUCK_1: word[j] = 1'b1;
      NO_RISE: if (started && !old_word[j] && new_word[j]) word[j] = 1'b0;
      NO_FALL: if (started && old_word[j] && !new_word[j]) word[j] = 1'b1;
      COUPLE_FORCE_0, COUPLE_FORCE_1, COUPLE_INVERT:
        if (started && triggered(entry.rising, old_word[j], new_word[j]))
          word[j + 1] = coupled(entry, new_word[j + 1]);
      default: ;
    endcase
    return word;
  endfunction

  // Word that a read through the faulty path returns. The history is bit j
  // as the previous read returned it (transition) or found it (coupling).
  function automatic logic [63:0] read_effect(fault_t entry, bit started, bit history,
                                              logic [63:0] stored);
    logic [63:0] word;
    int          j;
    word = stored;
    j    = int'(entry.bit_index);
    case (entry.kind)
      STUCK_0: word[j] = 1'b0;
      STUCK_1: word[j] = 1'b1;
      NO_RISE: if (started && !history && stored[j]) word[j] = 1'b0;
      NO_FALL: if (started && history && !stored[j]) word[j] = 1'b1;
      COUPLE_FORCE_0, COUPLE_FORCE_1, COUPLE_INVERT:
        if (started && triggered(entry.rising, history, stored[j]))
          word[j + 1] = coupled(entry, stored[j + 1]);
      default: ;
    endcase
    return word;
  endfunction

  function automatic bit read_history(fault_t entry, logic [63:0] stored, logic [63:0] returned);
    int j;
    j = int'(entry.bit_index);
    return (entry.kind == NO_RISE || entry.kind == NO_FALL) ? returned[j] : stored[j];
  endfunction

endpackage
