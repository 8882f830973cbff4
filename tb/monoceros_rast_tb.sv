// =============================================================================
// monoceros_rast_tb.sv    Self-checking testbench of the rasterizer
// =============================================================================
`timescale 1ns/1ps

module monoceros_rast_tb;

  import rast_tb_sram::*;

  // ===========================================================================
  // Constants
  // ===========================================================================
  localparam int        EDGE_POOL    = 1 << 17;
  localparam int        BEAT_POOL    = 1 << 17;
  localparam int        MAX_CASES    = 32;
  localparam int        MAX_BANDS    = 8192;
  localparam int        BAND_ROWS    = 16;
  localparam int        BAND_PIXELS  = BAND_ROWS * 512;
  localparam int        RATE_MIN     = 834;
  localparam int        LANES        = 4;
  localparam int        STALL_LIMIT  = 100000;
  localparam int        APB_TIMEOUT  = 64;
  localparam real       PCLK_PERIOD  = 20.0;
  localparam real       RESET_MIN    = 60.0;
  localparam real       CLK_DRIVE    = 1.0;
  localparam real       PCLK_DRIVE   = 2.0;

  // Least share of the dense band's window for every lane, in percent
  localparam real       ACCUMULATE_MIN_PCT = 41.0;
  localparam real       SWEEP_MIN_PCT      = 20.0;

  localparam bit [11:0] ADDR_ID        = 12'h000;
  localparam bit [11:0] ADDR_STATUS    = 12'h004;
  localparam bit [11:0] ADDR_CONFIG    = 12'h008;
  localparam bit [11:0] ADDR_CLEAR     = 12'h00C;
  localparam bit [11:0] ADDR_COUNTERS  = 12'h010;
  localparam bit [11:0] ADDR_MBIST     = 12'h028;
  localparam bit [11:0] ADDR_MSTATUS   = 12'h02C;
  localparam bit [11:0] ADDR_MFAIL     = 12'h030;
  localparam bit [11:0] ADDR_METAL_REV = 12'h058;

  localparam int        BANDS_IN        = 0;
  localparam int        EDGES_STORED    = 1;
  localparam int        EDGES_DROPPED   = 2;
  localparam int        RECORDS_SKIPPED = 3;
  localparam int        BANDS_OUT       = 4;
  localparam int        SPANS_OUT       = 5;

  localparam int        KIND_APB   = 0;
  localparam int        KIND_CORE  = 1;
  localparam int        KIND_ERROR = 2;
  localparam int        KIND_START = 3;

  // Block identity, from the model. The bench define RAST_TB_METAL_REV (a
  // decimal number) sets the metal revision expected in every run, 255 for
  // the ECO rehearsal's layout, and +metal_rev=HH (two hex digits) in one.
  bit [31:0]            id_value   = 32'h0;
  bit [7:0]             metal_rev  = 8'h0;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real    clk_period = 8.417;
  real    clk_high   = 4.209;
  real    clk_low    = 4.208;
  longint cycle      = 0;
  longint pclk_count = 0;
  logic   clk        = 1'b0;
  logic   pclk       = 1'b0;

  real    clk_rise   = 0.0;
  real    pclk_rise  = 0.0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    clk_high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    clk_low  = clk_period - clk_high;
    #3.1;
    forever begin
      cycle++;
      clk_rise = $realtime;
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  initial begin
    #1.3;
    forever begin
      pclk_count++;
      pclk_rise = $realtime;
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic         rst_n       = 1'b1;
  logic         presetn     = 1'b1;
  logic         edge_valid  = 1'b0;
  logic         edge_first  = 1'b0;
  logic         edge_last   = 1'b0;
  logic [63:0]  edge_data   = '0;
  wire          edge_ready;
  wire          span_valid;
  logic         span_ready  = 1'b0;
  wire          span_last;
  wire  [127:0] span_data;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en     = 1'b0;
  logic         scan_mode   = 1'b0;
  logic [7:0]   scan_in     = '0;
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

  rast_tb_stream_check stream_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .edge_valid (edge_valid),
    .edge_ready (edge_ready),
    .span_valid (span_valid),
    .span_ready (span_ready),
    .span_last  (span_last),
    .span_data  (span_data)
  );

  rast_tb_apb_check apb_check (
    .pclk        (pclk),
    .presetn     (presetn),
    .rst_n       (rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ===========================================================================
  // Lane activity
  // ===========================================================================
  // These are read inside the design, which the sign-off bench must not do
  // and a flat netlist cannot offer. Only a build with LANE_PROBE defined and
  // rast_tb_lane_probe.sv added sees them (check_lane_busy.sh).
  wire [LANES-1:0] accumulator_takes_record;
  wire [LANES-1:0] sweep_reads_cell;

`ifdef LANE_PROBE
  localparam bit LANE_PROBED = 1'b1;

  rast_tb_lane_probe #(
    .LANES (LANES)
  ) lane_probe (
    .accumulator_takes_record (accumulator_takes_record),
    .sweep_reads_cell         (sweep_reads_cell)
  );
`else
  localparam bit LANE_PROBED = 1'b0;

  assign accumulator_takes_record = '0;
  assign sweep_reads_cell         = '0;
`endif

  // ===========================================================================
  // Failure
  // ===========================================================================
  // The caller runs on to its next wait after $finish, so only the first
  // failure is reported.
  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s at %0.3f ns", reason, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // ===========================================================================
  // Test cases
  // ===========================================================================
  logic [67:0]  edge_pool      [EDGE_POOL];
  logic [131:0] beat_pool      [BEAT_POOL];
  int           band_of_record [EDGE_POOL];
  bit           ends_band      [EDGE_POOL];
  int           edge_used = 0;
  int           junk_first = 0;
  localparam int JUNK_RECORDS = 1024;
  int           beat_used = 0;
  string        case_dir  = "tests/cases";

  string        case_name      [MAX_CASES];
  int           case_first     [MAX_CASES];
  int           case_records   [MAX_CASES];
  int           case_band_base [MAX_CASES];
  int           case_bands     [MAX_CASES];
  int           case_done      [MAX_CASES];
  logic [31:0]  case_counts    [MAX_CASES][6];
  int           cases = 0;

  int           band_header     [MAX_BANDS];
  int           band_end        [MAX_BANDS];
  int           band_beat_first [MAX_BANDS];
  int           band_beats      [MAX_BANDS];
  int           band_case       [MAX_BANDS];
  int           band_full_at    [MAX_BANDS];
  bit           band_done       [MAX_BANDS];
  longint       band_last_cycle [MAX_BANDS];
  longint       band_prev_cycle [MAX_BANDS];
  real          band_last_time  [MAX_BANDS];
  real          band_prev_time  [MAX_BANDS];
  longint       band_accumulate [MAX_BANDS][LANES];
  longint       band_sweep      [MAX_BANDS][LANES];
  longint       band_either     [MAX_BANDS][LANES];
  int           bands = 0;

  // Unloaded words read as all ones, so a short file is seen
  function automatic void clear_pools();
    foreach (edge_pool[i]) edge_pool[i] = '1;
    foreach (beat_pool[i]) beat_pool[i] = '1;
    foreach (band_of_record[i]) band_of_record[i] = -1;
    foreach (ends_band[i]) ends_band[i] = 1'b0;
    foreach (band_done[i]) band_done[i] = 1'b0;
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int band_top(logic [63:0] data);
    return int'($signed(data[31:16])) >>> 4;
  endfunction

  // Horizontal records and records with no row in the band take no place.
  function automatic bit edge_kept(logic [63:0] data, int top);
    int y0;
    int y1;
    int upper;
    int lower;
    y0 = int'($signed(data[31:16]));
    y1 = int'($signed(data[63:48]));
    if (y0 == y1)
      return 1'b0;
    upper = (y0 < y1) ? y0 : y1;
    lower = (y0 < y1) ? y1 : y0;
    if (upper < 16 * top)
      upper = 16 * top;
    if (lower > 16 * (top + BAND_ROWS))
      lower = 16 * (top + BAND_ROWS);
    return upper < lower;
  endfunction

  logic [31:0] word_buf [16];

  function automatic void read_words(string path);
    foreach (word_buf[i]) word_buf[i] = '1;
    if (!file_exists(path))
      fail($sformatf("missing %s", path));
    $readmemh(path, word_buf);
    for (int i = 0; i < 2; i++)
      if (word_buf[i] == '1)
        fail($sformatf("%s is short", path));
  endfunction

  function automatic int load_case(string name);
    string       path;
    int          c;
    int          count;
    int          band;
    bit          open;
    int          beat;
    int          kept;

    for (int i = 0; i < cases; i++)
      if (case_name[i] == name)
        return i;
    if (cases == MAX_CASES)
      fail("too many cases");
    c = cases++;
    case_name[c] = name;

    // Edge records
    path = {case_dir, "/", name, ".edges.hex"};
    if (!file_exists(path))
      fail($sformatf("missing %s", path));
    $readmemh(path, edge_pool, edge_used);
    count = int'(edge_pool[edge_used]);
    if (count <= 0 || edge_used + count + 1 > EDGE_POOL)
      fail($sformatf("bad record count in %s", path));
    for (int i = 1; i <= count; i++)
      if (edge_pool[edge_used + i][67])
        fail($sformatf("%s holds fewer records than its count", path));
    case_first[c]     = edge_used + 1;
    case_records[c]   = count;
    case_band_base[c] = bands;
    edge_used        += count + 1;

    // Bands, as the block delimits them
    open = 1'b0;
    band = -1;
    for (int i = case_first[c]; i < case_first[c] + count; i++) begin
      if (!open && edge_pool[i][65]) begin
        if (bands == MAX_BANDS)
          fail("too many bands");
        band                  = bands++;
        band_header[band]     = i;
        band_end[band]        = -1;
        band_case[band]       = c;
        band_full_at[band]    = -1;
        band_of_record[i]     = band;
        open                  = 1'b1;
        kept                  = 0;
      end else if (open && edge_kept(edge_pool[i][63:0], band_top(edge_pool[band_header[band]][63:0]))) begin
        kept++;
        if (kept == 512)
          band_full_at[band] = i;
      end
      if (open && edge_pool[i][64]) begin
        band_end[band] = i;
        ends_band[i]   = 1'b1;
        open           = 1'b0;
      end
    end
    if (open)
      fail($sformatf("%s ends inside a band", path));
    case_bands[c] = bands - case_band_base[c];

    // Expected beats
    path = {case_dir, "/", name, ".beats.hex"};
    if (!file_exists(path))
      fail($sformatf("missing %s", path));
    $readmemh(path, beat_pool, beat_used);
    count = int'(beat_pool[beat_used]);
    if (count <= 0 || beat_used + count + 1 > BEAT_POOL)
      fail($sformatf("bad beat count in %s", path));
    band = case_band_base[c];
    beat = beat_used + 1;
    for (int i = beat_used + 1; i <= beat_used + count; i++) begin
      if (beat_pool[i][131:129] != 3'b000)
        fail($sformatf("%s holds fewer beats than its count", path));
      if (beat_pool[i][128]) begin
        if (band == bands)
          fail($sformatf("%s has more bands than its edges", path));
        band_beat_first[band] = beat;
        band_beats[band]      = i - beat + 1;
        band++;
        beat = i + 1;
      end
    end
    if (band != bands || beat != beat_used + count + 1)
      fail($sformatf("%s does not close every band", path));
    beat_used += count + 1;

    // Counters after the whole case
    read_words({case_dir, "/", name, ".counts.hex"});
    for (int i = 0; i < 6; i++) begin
      if (word_buf[i] == '1)
        fail($sformatf("%s.counts.hex is short", name));
      case_counts[c][i] = word_buf[i];
    end
    return c;
  endfunction

  // ===========================================================================
  // Scoreboard state
  // ===========================================================================
  int          send_q      [$];
  int          reset_prefix[$];
  int          exp_beat    [$];
  int          exp_band    [$];
  bit          presenting      = 1'b0;
  int          present_idx     = 0;
  int          last_taken_idx  = -1;
  bit          band_open       = 1'b0;
  int          open_band       = -1;
  int          open_top        = 0;
  int          open_stored     = 0;
  bit [31:0]   track [6]       = '{default: 0};
  bit [31:0]   history [64][6];
  longint      last_zero_cycle = 0;
  bit          track_valid     = 1'b1;
  longint      last_progress   = 0;
  longint      last_take_cycle = 0;
  real         last_take_time  = 0.0;
  longint      beats_checked   = 0;
  longint      last_band_cycle = 0;
  real         last_band_time  = 0.0;

  // Lane activity, counted at each clk edge and taken at each span_last beat
  longint      accumulate_count [LANES] = '{default: 0};
  longint      sweep_count      [LANES] = '{default: 0};
  longint      either_count     [LANES] = '{default: 0};
  longint      last_accumulate  [LANES] = '{default: 0};
  longint      last_sweep       [LANES] = '{default: 0};
  longint      last_either      [LANES] = '{default: 0};

  // Traffic controls
  bit          hold_headers    = 1'b0;
  bit          prefix_on_reset = 1'b0;
  bit          decoy_writes    = 1'b0;
  int          edge_gap_pct    = 0;
  int          ready_pct       = 100;
  bit          ready_low       = 1'b0;
  int          junk_pct        = 0;
  bit          early_rules     = 1'b0;
  int          drop_band       = 0;
  int          drop_extra      = 0;
  int          drop_record     = 0;
  bit [31:0]   extra_skipped   = 0;
  bit [31:0]   extra_dropped   = 0;

  // Configuration as the bench knows it
  bit          cfg_known       = 1'b1;
  bit          cfg_value       = 1'b0;
  bit          cfg_active      = 1'b0;
  int          cfg_req_q [$];

  // Reset bookkeeping
  int          core_epoch      = 0;
  int          apb_epoch       = 0;
  int          core_resets     = 0;
  int          apb_resets      = 0;
  longint      rst_fall_pclk   = 0;
  longint      rst_rise_pclk   = -100;
  real         rst_fall_time   = 0.0;

  // APB master, and the times of the last access completed
  bit          apb_busy        = 1'b0;
  real         access_setup_time  = 0.0;
  real         access_done_time   = 0.0;
  longint      access_setup_cycle = 0;
  longint      access_done_cycle  = 0;
  bit          poll_enable     = 1'b0;
  bit          poll_running    = 1'b0;

  // ===========================================================================
  // Record and beat accounting
  // ===========================================================================
  function automatic void zero_track();
    for (int i = 0; i < 6; i++)
      track[i] = 0;
    extra_skipped   = 0;
    extra_dropped   = 0;
    last_zero_cycle = cycle;
  endfunction

  function automatic void push_band(int band);
    for (int i = 0; i < band_beats[band]; i++) begin
      exp_beat.push_back(band_beat_first[band] + i);
      exp_band.push_back(band);
    end
  endfunction

  function automatic void record_taken(int idx);
    logic [67:0] record;
    record         = edge_pool[idx];
    last_taken_idx = idx;
    if (!band_open) begin
      if (record[65]) begin
        if (band_of_record[idx] < 0)
          fail("bench sent a header that opens no band of its case");
        if (!cfg_known || cfg_active || cfg_value != record[66])
          fail("bench sent a header with CONFIG not set to its fill rule");
        track[BANDS_IN]++;
        open_band   = band_of_record[idx];
        open_top    = band_top(record[63:0]);
        open_stored = 0;
        band_open   = !record[64];
        push_band(open_band);

        // The next band's rule is written as soon as this header is taken,
        // so the edge stream need not wait for it. Decoy writes of the other
        // rule first show that the band keeps the rule of its header.
        if (decoy_writes)
          cfg_req_q.push_back(!record[66]);
        if (early_rules && open_band + 1 < bands && band_case[open_band + 1] == band_case[open_band])
          if (decoy_writes || edge_pool[band_header[open_band + 1]][66] != record[66])
            cfg_req_q.push_back(edge_pool[band_header[open_band + 1]][66]);
      end else begin
        track[RECORDS_SKIPPED]++;
        if (idx >= junk_first && idx < junk_first + JUNK_RECORDS)
          extra_skipped++;
      end
    end else begin
      if (edge_kept(record[63:0], open_top)) begin
        if (open_stored < 512) begin
          open_stored++;
          track[EDGES_STORED]++;
        end else begin
          track[EDGES_DROPPED]++;
          if (idx == drop_record)
            extra_dropped++;
        end
      end
      if (record[64])
        band_open = 1'b0;
    end
  endfunction

  function automatic void beat_taken();
    int           band;
    int           idx;
    logic [131:0] expect_beat;
    if (exp_beat.size() == 0)
      fail($sformatf("span beat with no beat expected: last %b data %h", span_last, span_data));
    idx         = exp_beat.pop_front();
    band        = exp_band.pop_front();
    expect_beat = beat_pool[idx];
    if (span_last !== expect_beat[128] || span_data !== expect_beat[127:0]) begin
      $display("  case %s band %0d beat %0d of %0d", case_name[band_case[band]],
               band - case_band_base[band_case[band]], idx - band_beat_first[band], band_beats[band]);
      $display("  expected last %b data %h", expect_beat[128], expect_beat[127:0]);
      $display("  received last %b data %h", span_last, span_data);
      fail("span beat differs from the model");
    end
    beats_checked++;
    track[SPANS_OUT] += 32'(span_data[63]) + 32'(span_data[127]);
    if (span_last) begin
      track[BANDS_OUT]++;
      if (!band_done[band]) begin
        band_done[band] = 1'b1;
        case_done[band_case[band]]++;
      end
      band_prev_cycle[band] = last_band_cycle;
      band_prev_time[band]  = last_band_time;
      band_last_cycle[band] = cycle;
      band_last_time[band]  = $realtime;
      last_band_cycle       = cycle;
      last_band_time        = $realtime;
      for (int k = 0; k < LANES; k++) begin
        band_accumulate[band][k] = accumulate_count[k] - last_accumulate[k];
        band_sweep[band][k]      = sweep_count[k] - last_sweep[k];
        band_either[band][k]     = either_count[k] - last_either[k];
        last_accumulate[k]       = accumulate_count[k];
        last_sweep[k]            = sweep_count[k];
        last_either[k]           = either_count[k];
      end
    end
  endfunction

  // ===========================================================================
  // Monitor
  // ===========================================================================
  always @(posedge clk) begin
    // Ahead of the beat, so that a band's window ends with its span_last edge
    for (int k = 0; k < LANES; k++) begin
      accumulate_count[k] += longint'(accumulator_takes_record[k]);
      sweep_count[k]      += longint'(sweep_reads_cell[k]);
      either_count[k]     += longint'(accumulator_takes_record[k] || sweep_reads_cell[k]);
    end

    if (edge_valid && edge_ready) begin
      if (!presenting)
        fail("edge transfer with no record presented");
      record_taken(present_idx);
      presenting      = 1'b0;
      last_progress   = cycle;
      last_take_cycle = cycle;
      last_take_time  = $realtime;
    end
    if (span_valid && span_ready) begin
      beat_taken();
      last_progress = cycle;
    end
    for (int i = 0; i < 6; i++)
      history[cycle % 64][i] = track[i];

    // Scan outputs are gated off in functional mode
    if (scan_out !== 8'h00 && rst_n)
      fail($sformatf("scan_out 0x%02h with scan_en low", scan_out));
  end

  // ===========================================================================
  // Edge driver
  // ===========================================================================
  function automatic void drive_edge();
    logic [67:0] record;
    bit          header;
    if (!presenting && send_q.size() != 0) begin
      record = edge_pool[send_q[0]];
      header = record[65] && !band_open;
      if (header && hold_headers) begin
      end else if (header && (cfg_active || cfg_req_q.size() != 0 || !cfg_known || cfg_value != record[66])) begin
        if (!cfg_active && cfg_req_q.size() == 0)
          cfg_req_q.push_back(record[66]);
      end else if ($urandom_range(99) >= edge_gap_pct) begin
        presenting  = 1'b1;
        present_idx = send_q.pop_front();
      end
    end
    if (presenting) begin
      record     = edge_pool[present_idx];
      edge_valid = 1'b1;
      edge_first = record[65];
      edge_last  = record[64];
      edge_data  = record[63:0];
    end else begin
      edge_valid = 1'b0;
      edge_first = 1'($urandom);
      edge_last  = 1'($urandom);
      edge_data  = {$urandom, $urandom};
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      #(CLK_DRIVE);
      drive_edge();
      span_ready = !ready_low && ($urandom_range(99) < ready_pct);
    end
  end

  // ===========================================================================
  // Reset bookkeeping
  // ===========================================================================
  always @(negedge rst_n) begin
    core_epoch++;
    core_resets++;
    rast_tb_sram::core_resets++;
    rst_fall_time  = $realtime;
    rst_fall_pclk  = pclk_count;
    reset_prefix.delete();
    if (band_open && last_taken_idx >= 0) begin
      for (int i = last_taken_idx + 1; i <= band_end[open_band] && reset_prefix.size() < 3; i++)
        if (!edge_pool[i][65])
          reset_prefix.push_back(i);
    end
    presenting = 1'b0;
    edge_valid = 1'b0;
    send_q.delete();
    exp_beat.delete();
    exp_band.delete();
    band_open = 1'b0;
    zero_track();
    cfg_known       = 1'b1;
    cfg_value       = 1'b0;
  end

  always @(posedge rst_n)
    rst_rise_pclk = pclk_count;

  // The SRAM models see scan_en through the fault table
  always @(scan_en)
    rast_tb_sram::scan_enable = scan_en;

  always @(negedge presetn) begin
    apb_epoch++;
    apb_resets++;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  end

  // ===========================================================================
  // APB master
  // ===========================================================================
  function automatic int addr_kind(bit [11:0] addr, bit write);
    case (addr[11:2])
      10'h000, 10'h001: return write ? KIND_ERROR : KIND_APB;
      10'h002:          return KIND_CORE;
      10'h003:          return write ? KIND_CORE : KIND_ERROR;
      10'h004, 10'h005, 10'h006, 10'h007, 10'h008, 10'h009:
                        return write ? KIND_ERROR : KIND_CORE;
      10'h00A:          return write ? KIND_START : KIND_ERROR;
      10'h00B, 10'h00C, 10'h00D, 10'h00E, 10'h00F, 10'h010,
      10'h011, 10'h012, 10'h013, 10'h014, 10'h015:
                        return write ? KIND_ERROR : KIND_CORE;
      10'h016:          return write ? KIND_ERROR : KIND_APB;
      default:          return KIND_ERROR;
    endcase
  endfunction

  task automatic pclk_drive_point();
    @(posedge pclk);
    #(PCLK_DRIVE);
  endtask

  // One APB transfer, checked against every rule that applies to its
  // address. The caller starts it at a drive point between pclk edges.
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit err, output bit aborted,
                            output int waits);
    int     kind;
    int     apb_start;
    int     core_start;
    bit     low_at_setup;
    longint setup_pclk;
    longint setup_cycle;
    longint since_rise;
    bit     touched;
    bit     config_settled;
    int     counter;
    bit [31:0] low_bound;
    bit [31:0] high_bound;
    real    setup_time;

    while (apb_busy || !presetn)
      pclk_drive_point();
    apb_busy   = 1'b1;
    kind       = addr_kind(addr, write);
    if (kind == KIND_START && !wdata[0])
      kind = KIND_CORE;
    rdata      = '0;
    err        = 1'b0;
    aborted    = 1'b0;
    waits      = 0;
    apb_start  = apb_epoch;
    core_start = core_epoch;
    config_settled = cfg_known && !cfg_active;

    // Setup phase
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge pclk);
    setup_pclk   = pclk_count;
    setup_cycle  = cycle;
    setup_time   = $realtime;
    low_at_setup = !rst_n;
    if (apb_epoch == apb_start) begin
      #(PCLK_DRIVE);
      if (apb_epoch == apb_start)
        apb_penable = 1'b1;
    end

    // Access phase
    while (apb_epoch == apb_start) begin
      @(posedge pclk);
      if (apb_epoch != apb_start)
        break;
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > APB_TIMEOUT)
        fail($sformatf("APB access to 0x%03h had no apb_pready for %0d pclk cycles", addr, waits));
    end
    if (apb_epoch != apb_start) begin
      aborted  = 1'b1;
      apb_busy = 1'b0;
      return;
    end
    rdata = apb_prdata;
    err   = apb_pslverr;
    access_setup_time  = setup_time;
    access_setup_cycle = setup_cycle;
    access_done_time   = $realtime;
    access_done_cycle  = cycle;

    // Outcome by register kind
    since_rise = setup_pclk - rst_rise_pclk;
    touched    = low_at_setup || core_epoch != core_start || (since_rise >= 0 && since_rise <= 3);
    case (kind)
      KIND_ERROR: begin
        if (!err)
          fail($sformatf("access (write %0d) to 0x%03h completed without apb_pslverr", write, addr));
        if (!write && rdata != 0)
          fail($sformatf("failed read of 0x%03h returned 0x%08h", addr, rdata));
      end
      KIND_APB: begin
        if (err)
          fail($sformatf("read of 0x%03h completed with apb_pslverr", addr));
      end
      default: begin
        if (low_at_setup && !err)
          fail($sformatf("access to core register 0x%03h in core reset completed without apb_pslverr", addr));
        if (err && !touched && kind != KIND_START)
          fail($sformatf("access to core register 0x%03h completed with apb_pslverr", addr));
        if (core_epoch != core_start && pclk_count - rst_fall_pclk > 4)
          fail($sformatf("access to 0x%03h waiting at rst_n fall took %0d pclk cycles to complete",
                         addr, pclk_count - rst_fall_pclk));
        if (core_epoch != core_start && !low_at_setup && !err && pclk_count - rst_fall_pclk > 3)
          fail($sformatf("access to 0x%03h waiting at rst_n fall completed without apb_pslverr", addr));
        if (err && !write && rdata != 0)
          fail($sformatf("failed read of 0x%03h returned 0x%08h", addr, rdata));
        if (!touched && !err && waits == 0)
          fail($sformatf("access to core register 0x%03h completed with no wait state", addr));
      end
    endcase

    // Read data
    if (!write && !err) begin
      case (addr[11:2])
        10'h000: if (rdata != id_value)
                   fail($sformatf("ID read 0x%08h", rdata));
        10'h001: begin
          if (rdata[31:1] != 0)
            fail($sformatf("STATUS read 0x%08h", rdata));
          if (low_at_setup && !rst_n && core_epoch == core_start && rdata[0] != 1'b1)
            fail("STATUS bit 0 read 0 in core reset");
          if (!low_at_setup && core_epoch == core_start && since_rise > 3 && rdata[0] != 1'b0)
            fail("STATUS bit 0 read 1 out of core reset");
        end
        10'h00B: begin
          if (rdata[31:12] != 0 || (rdata[0] && rdata[1]))
            fail($sformatf("MBIST_STATUS read 0x%08h", rdata));
        end
        10'h00C, 10'h00D, 10'h00E, 10'h00F, 10'h010,
        10'h011, 10'h012, 10'h013, 10'h014, 10'h015: begin
          // PORT is 0, since every read of the test is on port A
          if (rdata[31] ? (rdata[30:16] != 0 || rdata[11:9] != 0 || rdata[14:12] == 0 || rdata[14:12] > 5)
                        : (rdata != 0))
            fail($sformatf("MBIST_FAIL%0d read 0x%08h", int'(addr[11:2]) - 12, rdata));
        end
        10'h002: begin
          if (rdata[31:1] != 0)
            fail($sformatf("CONFIG read 0x%08h", rdata));
          if (!touched && config_settled && cfg_known && !cfg_active && rdata[0] != cfg_value)
            fail($sformatf("CONFIG read %0d, expected %0d", rdata[0], cfg_value));
        end
        10'h004, 10'h005, 10'h006, 10'h007, 10'h008, 10'h009: begin
          counter = int'(addr[11:2]) - 4;
          if (!touched && track_valid) begin
            low_bound  = (setup_cycle - 32 <= last_zero_cycle) ? 0 : history[(setup_cycle - 32) % 64][counter];
            high_bound = track[counter];
            if (counter < BANDS_OUT)
              low_bound = (low_bound > 2) ? low_bound - 2 : 0;
            if (rdata < low_bound || rdata > high_bound)
              fail($sformatf("counter 0x%03h read %0d, expected %0d to %0d", addr, rdata, low_bound, high_bound));
          end
        end
        10'h016: begin
          if (rdata != {24'h0, metal_rev})
            fail($sformatf("METAL_REV read 0x%08h, expected 0x%08h", rdata, {24'h0, metal_rev}));
        end
        default: ;
      endcase
    end

    #(PCLK_DRIVE);
    if (apb_epoch == apb_start) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'($urandom);
      apb_paddr   = 12'($urandom);
      apb_pwdata  = $urandom;
    end
    apb_busy = 1'b0;
  endtask

  // Register access with the outcome required
  task automatic reg_read(input bit [11:0] addr, output bit [31:0] rdata);
    bit err;
    bit aborted;
    int waits;
    apb_access(1'b0, addr, $urandom, rdata, err, aborted, waits);
    if (aborted || err)
      fail($sformatf("read of 0x%03h did not complete normally", addr));
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] wdata);
    bit [31:0] rdata;
    bit        err;
    bit        aborted;
    int        waits;
    apb_access(1'b1, addr, wdata, rdata, err, aborted, waits);
    if (aborted || err)
      fail($sformatf("write of 0x%03h did not complete normally", addr));
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] value);
    bit [31:0] rdata;
    reg_read(addr, rdata);
    if (rdata != value)
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", addr, rdata, value));
  endtask

  // ===========================================================================
  // Identity
  // ===========================================================================
  function automatic void take_metal_rev();
    string text;
    bit    valid;
`ifdef RAST_TB_METAL_REV
    metal_rev = 8'(`RAST_TB_METAL_REV);
`endif
    if (!$value$plusargs("metal_rev=%s", text))
      return;
    valid = text.len() == 1 || text.len() == 2;
    for (int i = 0; i < text.len(); i++)
      if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f") ||
            (text[i] >= "A" && text[i] <= "F")))
        valid = 1'b0;
    if (!valid)
      fail($sformatf("+metal_rev=%s is not one or two hex digits", text));
    metal_rev = 8'(text.atohex());
  endfunction

  task automatic check_identity();
    pclk_drive_point();
    reg_expect(ADDR_ID, id_value);
    reg_expect(ADDR_METAL_REV, {24'h0, metal_rev});
    $display("ID 0x%08h, METAL_REV 0x%08h", id_value, {24'h0, metal_rev});
  endtask

  // ===========================================================================
  // Configuration agent
  // ===========================================================================
  // A write in flight leaves the setting unknown until it completes, and a
  // core reset during the write leaves the reset value.
  initial begin
    bit [31:0] rdata;
    bit        err;
    bit        aborted;
    int        waits;
    int        epoch;
    bit        value;
    forever begin
      pclk_drive_point();
      if (cfg_req_q.size() != 0 && presetn) begin
        value      = 1'(cfg_req_q.pop_front());
        cfg_active = 1'b1;
        epoch      = core_epoch;
        apb_access(1'b1, ADDR_CONFIG, {31'($urandom), value}, rdata, err, aborted, waits);
        if (aborted)
          cfg_known = 1'b0;
        else if (core_epoch != epoch) begin
          cfg_known = 1'b1;
          cfg_value = 1'b0;
        end else if (!err) begin
          cfg_known = 1'b1;
          cfg_value = value;
        end
        cfg_active = 1'b0;
      end
    end
  end

  // ===========================================================================
  // Counter poller
  // ===========================================================================
  task automatic counter_poller();
    bit [31:0] rdata;
    bit        err;
    bit        aborted;
    int        waits;
    poll_running = 1'b1;
    while (poll_enable) begin
      repeat ($urandom_range(120, 20)) @(posedge pclk);
      #(PCLK_DRIVE);
      if (poll_enable)
        apb_access(1'b0, ADDR_COUNTERS + 12'(4 * $urandom_range(5)), $urandom, rdata, err, aborted, waits);
    end
    poll_running = 1'b0;
  endtask

  task automatic start_poller();
    poll_enable = 1'b1;
    fork
      counter_poller();
    join_none
  endtask

  task automatic stop_poller();
    poll_enable = 1'b0;
    while (poll_running)
      @(posedge pclk);
  endtask

  // ===========================================================================
  // Sequences
  // ===========================================================================
  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  // Records that are not headers, for sending where no band is open. The
  // block drops and counts them whatever they hold.
  function automatic void make_junk();
    junk_first = edge_used;
    for (int i = 0; i < JUNK_RECORDS; i++)
      edge_pool[edge_used++] = {3'b000, 1'($urandom), $urandom, $urandom};
  endfunction

  function automatic void enqueue_junk(int count);
    for (int i = 0; i < count; i++)
      send_q.push_back(junk_first + $urandom_range(JUNK_RECORDS - 1));
  endfunction

  function automatic int add_record(logic [67:0] record);
    if (edge_used == EDGE_POOL)
      fail("record pool full");
    edge_pool[edge_used] = record;
    return edge_used++;
  endfunction

  task automatic enqueue(int first, int last);
    for (int i = first; i <= last; i++) begin
      send_q.push_back(i);
      if (ends_band[i] && $urandom_range(99) < junk_pct)
        enqueue_junk($urandom_range(3, 1));

      // Kept edges beyond the 512th of a band are dropped and leave its spans
      if (drop_extra > 0 && i == band_full_at[drop_band])
        for (int k = 0; k < drop_extra; k++)
          send_q.push_back(drop_record);
    end
  endtask

  function automatic int first_open_band(int c);
    for (int b = case_band_base[c]; b < case_band_base[c] + case_bands[c]; b++)
      if (!band_done[b])
        return b;
    return -1;
  endfunction

  // Sends a whole case and waits for every band. After a core reset the
  // case resumes at the oldest band whose last beat has not been taken.
  task automatic stream_case(int c);
    int epoch;
    int band;
    for (int b = case_band_base[c]; b < case_band_base[c] + case_bands[c]; b++)
      band_done[b] = 1'b0;
    case_done[c]  = 0;
    last_progress = cycle;
    epoch         = core_epoch;
    early_rules   = 1'b1;
    enqueue(case_first[c], case_first[c] + case_records[c] - 1);
    forever begin
      @(posedge clk);
      if (core_epoch != epoch) begin
        epoch = core_epoch;
        band  = first_open_band(c);
        if (band >= 0) begin
          if (prefix_on_reset)
            foreach (reset_prefix[i])
              send_q.push_back(reset_prefix[i]);
          enqueue(band_header[band], case_first[c] + case_records[c] - 1);
        end
        last_progress = cycle;
      end
      if (case_done[c] == case_bands[c] && send_q.size() == 0 && !presenting) begin
        early_rules = 1'b0;
        break;
      end
      if (cycle - last_progress > STALL_LIMIT)
        fail($sformatf("no transfer for %0d cycles in case %s (%0d beats pending, %0d records to send)",
                       STALL_LIMIT, case_name[c], exp_beat.size(), send_q.size()));
    end
  endtask

  task automatic wait_idle();
    last_progress = cycle;
    while (send_q.size() != 0 || presenting || exp_beat.size() != 0 || cfg_active) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT)
        fail($sformatf("no transfer for %0d cycles with %0d beats pending", STALL_LIMIT, exp_beat.size()));
    end
    wait_clk(64);
  endtask

  task automatic check_counters();
    for (int i = 0; i < 6; i++) begin
      pclk_drive_point();
      reg_expect(ADDR_COUNTERS + 12'(4 * i), track[i]);
    end
  endtask

  // Counters against the counts file, plus the records that the bench
  // added outside bands and beyond 512 kept edges
  task automatic check_case_counts(int c);
    bit [31:0] expected;
    wait_idle();
    for (int i = 0; i < 6; i++) begin
      expected = case_counts[c][i];
      if (i == RECORDS_SKIPPED)
        expected += extra_skipped;
      if (i == EDGES_DROPPED)
        expected += extra_dropped;
      if (track[i] != expected)
        fail($sformatf("case %s counter %0d: bench counted %0d, counts file gives %0d",
                       case_name[c], i, track[i], expected));
    end
    check_counters();
  endtask

  task automatic clear_counters();
    wait_idle();
    pclk_drive_point();
    reg_write(ADDR_CLEAR, 32'h1);
    zero_track();
  endtask

  // Both resets from power-up, released apart
  task automatic power_up();
    #2.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(100.0);
    presetn = 1'b1;
    #(13.7);
    rst_n   = 1'b1;
    wait_clk(4);
  endtask

  // A reset that falls on a clock edge races the edge in simulation, so
  // every reset assertion is moved 50 ps off any rising edge.
  function automatic bit near(real edge_time, real period);
    real offset;
    offset = $realtime - edge_time;
    return (offset > -0.01 && offset < 0.01) || (offset - period > -0.01 && offset - period < 0.01);
  endfunction

  task automatic clear_of_edges();
    if (near(clk_rise, clk_period) || near(pclk_rise, PCLK_PERIOD))
      #(0.05);
  endtask

  task automatic core_reset(real length);
    clear_of_edges();
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(real length);
    clear_of_edges();
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
  endtask

  // Cycles between the last beats of a band and of the band before it
  function automatic int band_rate(int band);
    longint cycles;
    cycles = band_last_cycle[band] - band_prev_cycle[band];
    return int'((longint'(BAND_PIXELS) * 1000) / cycles);
  endfunction

  // ===========================================================================
  // Runs
  // ===========================================================================
  string test_name = "";
  int    seed      = 1;

  `include "monoceros_rast_tb_runs.svh"
  `include "monoceros_rast_tb_mbist.svh"

  initial begin
    string text;
    real   limit_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained";
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("cases=%s", text))
      case_dir = text;
    if ($value$plusargs("list=%s", text))
      list_text = text;
    void'($urandom(seed));
    case (test_name)
      "sustained", "registers", "reset_sweep", "core_reset": limit_ns = 2.0e6;
      default:                                             limit_ns = 5.0e6;
    endcase
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run %s passed %0.0f ns", test_name, limit_ns));
      end
    join_none

    clear_pools();
    make_junk();
    load_mbist();
    take_metal_rev();
    power_up();
    check_sram_models();
    check_identity();
    case (test_name)
      "sustained":     run_sustained();
      "stalls":        run_stalls();
      "fill_rules":    run_fill_rules();
      "registers":     run_registers();
      "core_reset":    run_core_reset();
      "apb_reset":     run_apb_reset();
      "reset_sweep":   run_reset_sweep();
      "random_resets": run_random_resets();
      "directed":      run_directed();
      "mbist_faults":  run_mbist_faults();
      "mbist_start":   run_mbist_start();
      "mbist_resets":  run_mbist_resets();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    finish_mbist();
    if (exp_beat.size() != 0 || send_q.size() != 0)
      fail("run ended with traffic pending");
    $display("run %s: %0d beats checked in %0d cycles, %0d core and %0d APB resets",
             test_name, beats_checked, cycle, core_resets - 1, apb_resets - 1);
    foreach (tally[name])
      $display("  %0d x %s", tally[name], name);
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
