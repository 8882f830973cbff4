// =============================================================================
// monoceros_rast_tb_runs.svh    Runs of the rasterizer testbench
// =============================================================================

  // ===========================================================================
  // Helpers
  // ===========================================================================
  string list_text = "";
  int    overlap_changes = 0;
  bit    mid_band        = 1'b0;
  bit    bursts_enable   = 1'b0;
  int    tally [string];

  // Case names of a run, from +list=a,b,c or the run's own default
  function automatic void case_list(string fallback, ref string names[$]);
    string text;
    int    start;
    names.delete();
    text = (list_text != "") ? list_text : fallback;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i > start)
          names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  task automatic config_write(input bit [11:0] addr, input bit [31:0] value);
    while (cfg_active || cfg_req_q.size() != 0)
      pclk_drive_point();
    reg_write(addr, value);
    cfg_known = 1'b1;
    cfg_value = value[0];
  endtask

  // Sends one band alone and waits for its last beat
  task automatic stream_band(int band);
    band_done[band] = 1'b0;
    enqueue(band_header[band], band_end[band]);
    last_progress = cycle;
    while (!band_done[band]) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT)
        fail($sformatf("no transfer for %0d cycles on a single band", STALL_LIMIT));
    end
  endtask

  // Shortest band of a case with spans under the nonzero rule
  function automatic int smallest_band(int c);
    int best;
    best = -1;
    for (int b = case_band_base[c]; b < case_band_base[c] + case_bands[c]; b++)
      if (band_beats[b] > 1 && !edge_pool[band_header[b]][66])
        if (best < 0 || band_end[b] - band_header[b] < band_end[best] - band_header[best])
          best = b;
    if (best < 0)
      fail($sformatf("case %s has no band with spans under the nonzero rule", case_name[c]));
    return best;
  endfunction

  // Long stretches of span_ready low
  task automatic ready_bursts();
    while (bursts_enable) begin
      wait_clk($urandom_range(3000, 500));
      ready_low = 1'b1;
      wait_clk($urandom_range(4000, 200));
      ready_low = 1'b0;
    end
  endtask

  // Holds span_ready low until the block stops taking records
  task automatic long_stall(int length);
    wait_clk($urandom_range(3000, 1000));
    ready_low = 1'b1;
    wait_clk(length);
    if (send_q.size() != 0 && cycle - last_take_cycle < length / 4)
      fail($sformatf("records still taken after %0d cycles with span_ready low", length));
    ready_low = 1'b0;
  endtask

  // Rule changes that meet an earlier band still in flight
  always @(posedge clk)
    if (cfg_known && !cfg_active && exp_band.size() != 0 && !band_open)
      if (edge_pool[band_header[exp_band[0]]][66] != cfg_value)
        overlap_changes = overlap_changes + 1;

  always @(posedge clk) begin
    if (span_valid && span_ready)
      mid_band = !span_last;
    if (!rst_n)
      mid_band = 1'b0;
  end

  function automatic bit [11:0] beat_row(logic [131:0] beat, bit upper);
    return upper ? beat[64 + 38 -: 12] : beat[38:27];
  endfunction

  // Share of a band's window, in percent, rounded down to 0.1
  function automatic real window_pct(longint count, int band);
    longint cycles;
    cycles = band_last_cycle[band] - band_prev_cycle[band];
    return $floor(1000.0 * real'(count) / real'(cycles)) / 10.0;
  endfunction

  // Each lane's accumulator and sweep in the window of a band, against the
  // shares that the dense band must reach. A bar given by plusarg replaces
  // the stated one for this run.
  task automatic check_lane_activity(int band);
    string text;
    bit    bar_given;
    real   accumulate_min;
    real   sweep_min;
    real   accumulate [LANES];
    real   sweep      [LANES];

    bar_given      = 1'b0;
    accumulate_min = ACCUMULATE_MIN_PCT;
    sweep_min      = SWEEP_MIN_PCT;
    if ($value$plusargs("peak_accumulate_min_pct=%s", text)) begin
      accumulate_min = text.atoreal();
      bar_given      = 1'b1;
    end
    if ($value$plusargs("peak_sweep_min_pct=%s", text)) begin
      sweep_min = text.atoreal();
      bar_given = 1'b1;
    end

    if (!LANE_PROBED) begin
      if (bar_given)
        fail("lane activity bar given, but the bench is built without LANE_PROBE");
      $display("lane activity not measured: the bench is built without LANE_PROBE");
      return;
    end

    for (int k = 0; k < LANES; k++) begin
      accumulate[k] = window_pct(band_accumulate[band][k], band);
      sweep[k]      = window_pct(band_sweep[band][k], band);
    end
    for (int k = 0; k < LANES; k++)
      $display("FIGURE peak_accumulate_pct_lane%0d %0.1f", k, accumulate[k]);
    for (int k = 0; k < LANES; k++)
      $display("FIGURE peak_sweep_pct_lane%0d %0.1f", k, sweep[k]);
    for (int k = 0; k < LANES; k++)
      $display("lane %0d: %0d records, %0d cells swept, accumulating or sweeping in %0.1f%% of %0d cycles",
               k, band_accumulate[band][k], band_sweep[band][k], window_pct(band_either[band][k], band),
               band_last_cycle[band] - band_prev_cycle[band]);
    $display("lane activity held to %0.1f%% accumulating and %0.1f%% sweeping", accumulate_min, sweep_min);

    for (int k = 0; k < LANES; k++) begin
      if (accumulate[k] < accumulate_min)
        fail($sformatf("lane %0d accumulated in %0.1f%% of the dense band's window, below %0.1f%%",
                       k, accumulate[k], accumulate_min));
      if (sweep[k] < sweep_min)
        fail($sformatf("lane %0d swept in %0.1f%% of the dense band's window, below %0.1f%%",
                       k, sweep[k], sweep_min));
    end
  endtask

  // ===========================================================================
  // sustained: full rate on the dense band
  // ===========================================================================
  task automatic run_sustained();
    int c;
    int dense;
    int spandense;
    int peak;
    int span_rate;

    c = load_case("sustained");
    read_words({case_dir, "/sustained.meta.hex"});
    if (word_buf[0] >= 32'(case_bands[c]) || word_buf[1] >= 32'(case_bands[c]))
      fail("sustained.meta.hex names a band that the case does not hold");
    dense     = case_band_base[c] + int'(word_buf[0]);
    spandense = case_band_base[c] + int'(word_buf[1]);

    edge_gap_pct    = 0;
    ready_pct       = 100;
    last_band_cycle = cycle;
    last_band_time  = $realtime;
    stream_case(c);
    check_case_counts(c);

    peak      = band_rate(dense);
    span_rate = band_rate(spandense);
    $display("FIGURE peak_pixels_per_kcycle %0d", peak);
    $display("FIGURE peak_from_ns %0d", longint'($floor(band_prev_time[dense])));
    $display("FIGURE peak_to_ns %0d", longint'($ceil(band_last_time[dense])));
    $display("FIGURE spandense_pixels_per_kcycle %0d", span_rate);
    if (peak < RATE_MIN)
      fail($sformatf("dense band at %0d pixels per 1000 cycles, below %0d", peak, RATE_MIN));
    if (span_rate < RATE_MIN)
      fail($sformatf("span-dense band at %0d pixels per 1000 cycles, below %0d", span_rate, RATE_MIN));
    check_lane_activity(dense);
  endtask

  // ===========================================================================
  // stalls: random gaps on both streams
  // ===========================================================================
  task automatic run_stalls();
    string names[$];
    int    c;
    case_list("random,empty,sustained", names);
    edge_gap_pct = 35;
    ready_pct    = 55;
    junk_pct     = 100;
    start_poller();
    foreach (names[i]) begin
      c = load_case(names[i]);
      clear_counters();
      if (i == 0)
        fork
          long_stall(12000);
        join_none
      stream_case(c);
      check_case_counts(c);
    end
    stop_poller();
  endtask

  // ===========================================================================
  // fill_rules: both rules, changed while earlier bands are in flight
  // ===========================================================================
  task automatic run_fill_rules();
    string names[$];
    int    c;
    case_list("rules,random", names);
    decoy_writes  = 1'b1;
    junk_pct      = 60;
    edge_gap_pct  = 0;
    ready_pct     = 80;
    bursts_enable = 1'b1;
    fork
      ready_bursts();
    join_none
    foreach (names[i]) begin
      c = load_case(names[i]);
      clear_counters();
      stream_case(c);
      check_case_counts(c);
    end
    bursts_enable = 1'b0;
    decoy_writes  = 1'b0;
    if (overlap_changes == 0)
      fail("no rule change met an earlier band in flight");
    $display("rule changes with an earlier band in flight: %0d cycles", overlap_changes);
  endtask

  // ===========================================================================
  // registers: map, access rules, counters, readback after each reset
  // ===========================================================================
  task automatic run_registers();
    string     names[$];
    bit [31:0] rdata;
    bit        err;
    bit        aborted;
    int        waits;
    int        c;
    int        other;
    bit [11:0] unmapped [12] = '{12'h05C, 12'h05F, 12'h060, 12'h07C, 12'h0A8, 12'h080,
                                 12'h100, 12'h208, 12'h408, 12'h80C, 12'hFFC, 12'h814};
    bit [11:0] local_regs [12] = '{12'h000, 12'h001, 12'h002, 12'h003, 12'h004, 12'h005,
                                   12'h006, 12'h007, 12'h058, 12'h059, 12'h05A, 12'h05B};

    case_list("degenerate,overflow", names);
    c     = load_case(names[0]);
    other = load_case(names[names.size() - 1]);

    // APB registers answer with no wait state
    foreach (local_regs[i]) begin
      pclk_drive_point();
      apb_access(1'b0, local_regs[i], $urandom, rdata, err, aborted, waits);
      if (waits != 0)
        fail($sformatf("read of 0x%03h took %0d wait states", local_regs[i], waits));
    end

    // Reset values
    pclk_drive_point();
    reg_expect(ADDR_CONFIG, 0);
    check_counters();
    check_cleared();

    // CONFIG holds bit 0 only, at any byte offset
    pclk_drive_point();
    config_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONFIG, 1);
    config_write(ADDR_CONFIG + 12'h3, 32'hFFFF_FFFE);
    reg_expect(ADDR_CONFIG + 12'h1, 0);
    config_write(ADDR_CONFIG + 12'h1, 32'h0000_0001);
    reg_expect(ADDR_CONFIG + 12'h2, 1);

    // Failed accesses leave every register as it was
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], $urandom, rdata, err, aborted, waits);
      apb_access(1'b1, unmapped[i], 32'h0, rdata, err, aborted, waits);
    end
    for (int a = 0; a < 22; a++)
      if (a != 2 && a != 3 && a != 10)
        apb_access(1'b1, 12'(4 * a), (a % 2 == 0) ? 32'h0 : 32'hFFFF_FFFF, rdata, err, aborted, waits);
    apb_access(1'b1, ADDR_METAL_REV, ~{24'h0, metal_rev}, rdata, err, aborted, waits);
    apb_access(1'b1, ADDR_METAL_REV + 12'h1, {24'h0, metal_rev}, rdata, err, aborted, waits);
    reg_expect(ADDR_METAL_REV, {24'h0, metal_rev});
    apb_access(1'b0, ADDR_CLEAR, $urandom, rdata, err, aborted, waits);
    apb_access(1'b0, ADDR_CLEAR + 12'h3, $urandom, rdata, err, aborted, waits);
    apb_access(1'b0, ADDR_MBIST, $urandom, rdata, err, aborted, waits);
    apb_access(1'b0, ADDR_MBIST + 12'h2, $urandom, rdata, err, aborted, waits);

    // A write of 0 to MBIST_CONTROL starts nothing
    reg_write(ADDR_MBIST, 32'hFFFF_FFFE);
    reg_write(ADDR_MBIST + 12'h1, 32'h0);
    expect_refused("bit 0 written as 0");
    check_cleared();
    reg_expect(ADDR_CONFIG, 1);
    reg_expect(ADDR_ID, id_value);
    reg_expect(ADDR_STATUS, 0);
    check_counters();

    // Records outside a band are dropped and counted
    enqueue_junk(700);
    wait_idle();
    check_counters();
    clear_counters();

    // Counters after a whole case
    stream_case(c);
    check_case_counts(c);
    for (int a = 4; a < 10; a++)
      apb_access(1'b1, 12'(4 * a), 32'h0, rdata, err, aborted, waits);
    check_counters();

    // COUNTER_CLEAR acts on bit 0 only
    pclk_drive_point();
    reg_write(ADDR_CLEAR, 32'h0);
    check_counters();
    reg_write(ADDR_CLEAR + 12'h2, 32'hFFFF_FFFE);
    check_counters();
    reg_write(ADDR_CLEAR + 12'h1, 32'hFFFF_FFFF);
    zero_track();
    check_counters();

    // Kept edges beyond the 512th are dropped and counted
    drop_band = -1;
    for (int b = case_band_base[other]; b < case_band_base[other] + case_bands[other]; b++)
      if (band_full_at[b] >= 0 && band_full_at[b] < band_end[b])
        drop_band = b;
    if (drop_band < 0)
      fail($sformatf("case %s has no band beyond 512 kept edges", case_name[other]));
    drop_record = add_record({4'b0000, edge_pool[band_full_at[drop_band]][63:0]});
    drop_extra  = 300;
    stream_case(other);
    drop_extra  = 0;
    if (extra_dropped != 300)
      fail("registers: extra edges beyond 512 were not all sent");
    check_case_counts(other);

    // APB reset alone keeps the configuration and the counters
    pclk_drive_point();
    config_write(ADDR_CONFIG, 32'h1);
    pclk_drive_point();
    #(3.3);
    apb_reset(217.0);
    apb_access(1'b0, ADDR_CONFIG, $urandom, rdata, err, aborted, waits);
    if (aborted || err || rdata != 1)
      fail("CONFIG access in the first pclk cycle after presetn rose did not return 1");
    reg_expect(ADDR_ID, id_value);
    reg_expect(ADDR_METAL_REV, {24'h0, metal_rev});
    reg_expect(ADDR_STATUS, 0);
    check_counters();
    pclk_drive_point();
    #(5.1);
    apb_reset(RESET_MIN);
    apb_access(1'b0, ADDR_ID, $urandom, rdata, err, aborted, waits);
    if (aborted || err)
      fail("ID access in the first pclk cycle after presetn rose failed");
    reg_expect(ADDR_CONFIG, 1);

    // Core reset alone clears the configuration and the counters
    pclk_drive_point();
    fork
      core_reset(537.0);
    join_none
    pclk_drive_point();
    pclk_drive_point();
    reg_expect(ADDR_STATUS, 1);
    reg_expect(ADDR_ID, id_value);
    reg_expect(ADDR_METAL_REV, {24'h0, metal_rev});
    if (rst_n)
      fail("registers: core reset ended before METAL_REV was read");
    apb_access(1'b0, ADDR_CONFIG, $urandom, rdata, err, aborted, waits);
    apb_access(1'b1, ADDR_CONFIG, 32'h1, rdata, err, aborted, waits);
    apb_access(1'b1, ADDR_CLEAR, 32'h1, rdata, err, aborted, waits);
    apb_access(1'b0, ADDR_COUNTERS + 12'h4, $urandom, rdata, err, aborted, waits);
    apb_access(1'b0, ADDR_STATUS, $urandom, rdata, err, aborted, waits);
    if (rst_n && rdata[0] != 1'b1)
      fail("STATUS bit 0 read 0 in core reset");
    if (!rst_n)
      @(posedge rst_n);
    apb_access(1'b0, ADDR_CONFIG, $urandom, rdata, err, aborted, waits);
    if (!err && rdata != 0)
      fail("CONFIG read in the first pclk cycle after rst_n rose was not 0");
    repeat (4) pclk_drive_point();
    reg_expect(ADDR_STATUS, 0);
    reg_expect(ADDR_CONFIG, 0);
    check_counters();
    stream_case(c);
    check_case_counts(c);
  endtask

  // ===========================================================================
  // core_reset: core reset alone in mid-frame and in mid-row
  // ===========================================================================
  task automatic wait_mid_frame(int c);
    longint start;
    start = cycle;
    do begin
      @(posedge clk);
      if (cycle - start > 400000 || (send_q.size() == 0 && !presenting))
        fail("core_reset: no band was open long enough for a reset in mid-frame");
    end while (!(band_open && open_stored >= 3 && band_case[open_band] == c));
  endtask

  task automatic wait_mid_row();
    longint       start;
    logic [131:0] next;
    start = cycle;
    forever begin
      @(posedge clk);
      #(CLK_DRIVE / 2.0);
      if (cycle - start > 400000 || (exp_beat.size() == 0 && send_q.size() == 0 && !presenting))
        fail("core_reset: no row was in flight for a reset in mid-row");
      if (mid_band && exp_beat.size() >= 2) begin
        next = beat_pool[exp_beat[0]];
        if (next[63] && next[127] && beat_row(next, 1'b0) == beat_row(next, 1'b1))
          break;
      end
    end
  endtask

  task automatic run_core_reset();
    string names[$];
    int    frame;
    int    rows;
    case_list("frame,reset", names);
    frame = load_case(names[0]);
    rows  = load_case(names[names.size() - 1]);
    edge_gap_pct    = 10;
    ready_pct       = 85;
    prefix_on_reset = 1'b1;

    // Mid-frame, then again while the cell memories are cleared
    fork
      stream_case(frame);
      begin
        wait_mid_frame(frame);
        #(CLK_DRIVE + 1.3);
        core_reset(RESET_MIN + 47.3);
        wait_clk(150);
        #(2.9);
        core_reset(RESET_MIN);
        wait_clk(700);
        wait_mid_frame(frame);
        wait_clk(5);
        core_reset(RESET_MIN);
      end
    join
    wait_idle();
    check_counters();

    // Mid-row, with the span stream stalled on a valid beat, then at full rate
    fork
      stream_case(rows);
      begin
        wait_mid_row();
        ready_low = 1'b1;
        wait_clk(9);
        #(3.7);
        if (!span_valid)
          fail("core_reset: no beat held at the stall");
        core_reset(RESET_MIN);
        ready_low = 1'b0;
        wait_mid_row();
        core_reset(RESET_MIN + 212.0);
      end
    join
    prefix_on_reset = 1'b0;
    wait_idle();
    check_counters();
    pclk_drive_point();
    reg_expect(ADDR_CONFIG, 32'(cfg_value));
  endtask

  // ===========================================================================
  // apb_reset: APB reset alone in every cycle of a crossing
  // ===========================================================================
  task automatic time_access(input bit [11:0] addr, output real length);
    bit [31:0] rdata;
    bit        err;
    bit        aborted;
    int        waits;
    real       start;
    pclk_drive_point();
    start = $realtime;
    apb_access(1'b0, addr, $urandom, rdata, err, aborted, waits);
    length = $realtime - start;
  endtask

  task automatic config_cut_sweep();
    real       length;
    int        steps;
    bit [31:0] rdata;
    bit        err;
    bit        aborted;
    int        waits;
    bit        old_value;
    bit        new_value;
    bit        done;

    time_access(ADDR_CONFIG, length);
    steps = int'((length + PCLK_PERIOD) / clk_period) + 2;
    for (int k = 0; k <= steps; k++) begin
      hold_headers = 1'b1;
      do
        pclk_drive_point();
      while ((presenting && edge_pool[present_idx][65] && !band_open) || cfg_active || cfg_req_q.size() != 0);
      if (!cfg_known)
        fail("apb_reset: CONFIG unknown at the start of a sweep step");
      old_value = cfg_value;
      new_value = !old_value;
      cfg_active = 1'b1;
      done       = 1'b0;
      fork
        begin
          apb_access(1'b1, ADDR_CONFIG, {31'($urandom), new_value}, rdata, err, aborted, waits);
          done = !aborted && !err;
        end
        begin
          #(k * clk_period + 0.3);
          apb_reset(RESET_MIN);
        end
      join
      apb_access(1'b0, ADDR_CONFIG, $urandom, rdata, err, aborted, waits);
      if (aborted || err)
        fail("apb_reset: CONFIG read in the first pclk cycle after presetn rose failed");
      if (rdata[0] != new_value && (done || rdata[0] != old_value))
        fail($sformatf("apb_reset: CONFIG read %0d after a write of %0d cut at step %0d", rdata[0], new_value, k));
      tally[done ? "CONFIG write done before presetn" :
            (rdata[0] == new_value) ? "CONFIG write cut and landed" : "CONFIG write cut and lost"]++;
      cfg_known  = 1'b1;
      cfg_value  = rdata[0];
      cfg_active = 1'b0;
      reg_expect(ADDR_CONFIG, 32'(cfg_value));
      hold_headers = 1'b0;
      wait_clk($urandom_range(200, 20));
    end
  endtask

  task automatic clear_cut_sweep(int c, int steps);
    bit [31:0] rdata;
    bit        err;
    bit        aborted;
    int        waits;
    bit [31:0] previous [6];
    bit        cleared;
    bit        kept;
    bit        done;
    int        band;

    band = smallest_band(c);
    for (int k = 0; k <= steps; k++) begin
      if (track[BANDS_IN] == 0)
        stream_band(band);
      wait_idle();
      check_counters();
      for (int i = 0; i < 6; i++)
        previous[i] = track[i];
      pclk_drive_point();
      track_valid = 1'b0;
      done        = 1'b0;
      fork
        begin
          apb_access(1'b1, ADDR_CLEAR, 32'h1, rdata, err, aborted, waits);
          done = !aborted && !err;
        end
        begin
          #(k * 2.0 * clk_period + 0.7);
          apb_reset(RESET_MIN);
        end
      join
      cleared = 1'b1;
      kept    = 1'b1;
      for (int i = 0; i < 6; i++) begin
        apb_access(1'b0, ADDR_COUNTERS + 12'(4 * i), $urandom, rdata, err, aborted, waits);
        if (aborted || err)
          fail("apb_reset: counter read after presetn rose failed");
        if (rdata != 0)
          cleared = 1'b0;
        if (rdata != previous[i])
          kept = 1'b0;
      end
      if (!cleared && (done || !kept))
        fail($sformatf("apb_reset: COUNTER_CLEAR cut at step %0d landed in part", k));
      tally[done ? "COUNTER_CLEAR done before presetn" :
            cleared ? "COUNTER_CLEAR cut and landed" : "COUNTER_CLEAR cut and lost"]++;
      if (cleared)
        zero_track();
      last_zero_cycle = cycle;
      track_valid     = 1'b1;
    end
  endtask

  task automatic run_apb_reset();
    string     names[$];
    int        c;
    bit [31:0] rdata;
    bit        err;
    bit        aborted;
    int        waits;

    case_list("random", names);
    c = load_case(names[0]);
    edge_gap_pct = 10;
    ready_pct    = 90;
    fork
      stream_case(c);
      begin
        wait_clk(300);
        config_cut_sweep();
      end
    join
    wait_idle();
    check_counters();
    clear_cut_sweep(c, 10);

    // Reset with the bus idle keeps every register
    pclk_drive_point();
    config_write(ADDR_CONFIG, 32'h1);
    pclk_drive_point();
    #(7.7);
    apb_reset(RESET_MIN);
    apb_access(1'b0, ADDR_COUNTERS + 12'h14, $urandom, rdata, err, aborted, waits);
    if (aborted || err)
      fail("apb_reset: counter read in the first pclk cycle after presetn rose failed");
    reg_expect(ADDR_CONFIG, 1);
    check_counters();

    // Traffic runs through APB resets at random times
    start_poller();
    fork
      stream_case(c);
      begin
        repeat (6) begin
          wait_clk($urandom_range(2500, 300));
          #(0.37 * $urandom_range(20));
          apb_reset(RESET_MIN + 1.0 * $urandom_range(90));
        end
      end
    join
    stop_poller();

    // Both resets low, presetn released first
    for (int quarter = 0; quarter <= 32; quarter++)
      for (int first = 0; first < 3; first++)
        presetn_first_step(quarter, first);
  endtask

  // ===========================================================================
  // Both resets low for the minimum length, presetn released first, and an
  // access in the first pclk cycle after presetn rises: a STATUS read, a
  // write of 1 to CONFIG or a CONFIG read (first = 0, 1, 2), followed by the
  // other two. rst_n rises quarter / 4 pclk periods after presetn. STATUS
  // bit 0 is 1 while rst_n is low, an access to a core register in core
  // reset completes with apb_pslverr and nothing else (interface section 7),
  // so CONFIG reads 1 afterwards only if the write completed without it.
  // ===========================================================================
  task automatic presetn_first_step(int quarter, int first);
    bit [31:0] rdata;
    bit        err;
    bit        aborted;
    int        waits;
    bit        written;
    int        kind;
    real       released_at;
    string     access_names[3] = '{"STATUS read", "CONFIG write", "CONFIG read"};

    // rst_n falls 2 ns before presetn, which rises 4.9 ns before a pclk edge
    @(posedge pclk);
    #(PCLK_PERIOD - 6.9);
    clear_of_edges();
    rst_n = 1'b0;
    #(2.0);
    presetn   = 1'b0;
    cfg_known = 1'b0;
    #(RESET_MIN);
    presetn = 1'b1;

    written     = 1'b0;
    released_at = -1.0;
    fork
      begin
        for (int n = 0; n < 3; n++) begin
          kind = (first + n) % 3;
          case (kind)
            0: apb_access(1'b0, ADDR_STATUS, $urandom, rdata, err, aborted, waits);
            1: apb_access(1'b1, ADDR_CONFIG, 32'h1, rdata, err, aborted, waits);
            default: apb_access(1'b0, ADDR_CONFIG, $urandom, rdata, err, aborted, waits);
          endcase
          if (aborted)
            fail($sformatf("presetn first, step %0d: access %0d was cut", quarter, kind));
          if (kind == 0 && !err && (released_at < 0.0 || released_at > access_setup_time) && rdata[0] != 1'b1)
            fail($sformatf("presetn first, step %0d: STATUS bit 0 read 0 with rst_n low at the setup edge",
                           quarter));
          if (kind == 1)
            written = !err;
          tally[{"presetn first: ", access_names[kind], err ? " failed" : " completed"}]++;
        end
      end
      begin
        #(0.25 * PCLK_PERIOD * quarter);
        clear_of_edges();
        rst_n       = 1'b1;
        released_at = $realtime;
      end
    join

    // CONFIG holds the write only where the write completed without error
    wait_clk(10);
    repeat (4) pclk_drive_point();
    reg_expect(ADDR_STATUS, 0);
    reg_expect(ADDR_CONFIG, {31'd0, written});
    cfg_known = 1'b1;
    cfg_value = written;
    if (written) begin
      reg_write(ADDR_CONFIG, 32'h0);
      cfg_value = 1'b0;
    end
  endtask

  // ===========================================================================
  // reset_sweep: resets at minimum length in every cycle of a crossing
  // ===========================================================================
  task automatic reset_step(int band, int k, bit write, bit both, bit skip_first);
    bit [31:0] rdata;
    bit        err;
    bit        aborted;
    int        waits;

    pclk_drive_point();
    fork
      begin
        if (write)
          apb_access(1'b1, ADDR_CONFIG, 32'h1, rdata, err, aborted, waits);
        else
          apb_access(1'b0, ADDR_COUNTERS, $urandom, rdata, err, aborted, waits);
        tally[aborted ? "access cut by presetn" : err ? "access failed by rst_n" : "access completed"]++;
      end
      begin
        #(k * clk_period + 0.3);
        clear_of_edges();
        rst_n = 1'b0;
        if (both)
          presetn = 1'b0;
        #(0.01);
        if (skip_first)
          send_q.push_back(band_header[band] + 1);
        enqueue(band_header[band], band_end[band]);
        #(RESET_MIN - 0.01);
        rst_n = 1'b1;
        if (both)
          presetn = 1'b1;
      end
    join

    // Access in the first pclk cycle after the reset, where the bus allows
    apb_access(1'b0, ADDR_CONFIG, $urandom, rdata, err, aborted, waits);
    if (aborted || (!err && rdata != 0))
      fail($sformatf("reset_sweep: CONFIG access after rst_n rose at step %0d gave 0x%08h", k, rdata));
    apb_access(1'b1, ADDR_CONFIG, 32'h0, rdata, err, aborted, waits);

    // Records taken after the reset are counted from zero
    while (send_q.size() != 0 || presenting)
      @(posedge clk);
    wait_clk(40);
    repeat (4) pclk_drive_point();
    reg_expect(ADDR_STATUS, 0);
    reg_expect(ADDR_CONFIG, 0);
    reg_expect(ADDR_COUNTERS + 12'(4 * BANDS_IN), track[BANDS_IN]);
    reg_expect(ADDR_COUNTERS + 12'(4 * RECORDS_SKIPPED), track[RECORDS_SKIPPED]);
  endtask

  task automatic run_reset_sweep();
    string names[$];
    int    c;
    int    band;
    real   length;
    int    steps;

    case_list("reset", names);
    c    = load_case(names[0]);
    band = smallest_band(c);
    edge_gap_pct = 0;
    ready_pct    = 100;

    time_access(ADDR_CONFIG, length);
    steps = int'((length + 2.0 * PCLK_PERIOD) / clk_period) + 2;
    for (int k = 0; k <= steps; k++)
      reset_step(band, k, 1'b1, 1'b0, k % 2 == 1);
    for (int k = 0; k <= steps; k++)
      reset_step(band, k, 1'b0, 1'b0, k % 3 == 1);
    for (int k = 0; k <= steps; k++)
      reset_step(band, k, k % 2 == 0, 1'b1, k % 2 == 0);

    // The last band taken is rasterized in full
    wait_idle();
    check_counters();
    clear_counters();
    stream_case(c);
    check_case_counts(c);
  endtask

  // ===========================================================================
  // random_resets: either reset or both, at random times and lengths
  // ===========================================================================
  task automatic run_random_resets();
    string names[$];
    int    c;
    bit    streaming;
    int    kind;
    real   length;
    real   skew;

    case_list("reset,frame,random", names);
    edge_gap_pct    = 20;
    ready_pct       = 70;
    junk_pct        = 20;
    prefix_on_reset = 1'b1;
    start_poller();
    streaming = 1'b1;
    fork
      begin
        foreach (names[i]) begin
          c = load_case(names[i]);
          stream_case(c);
        end
        streaming = 1'b0;
      end
      for (int i = 0; i < 10 && streaming; i++) begin
        for (int wait_cycles = $urandom_range(9000, 1500); wait_cycles > 0 && streaming; wait_cycles--)
          @(posedge clk);
        if (!streaming)
          break;
        #(0.13 * $urandom_range(60, 1));
        kind   = $urandom_range(3);
        length = ($urandom_range(1) == 0) ? RESET_MIN : RESET_MIN + 1.0 * $urandom_range(300);
        skew   = 0.7 * $urandom_range(100);
        clear_of_edges();
        case (kind)
          0: core_reset(length);
          1: apb_reset(length);
          2: begin
            rst_n   = 1'b0;
            presetn = 1'b0;
            #(length);
            rst_n   = 1'b1;
            presetn = 1'b1;
          end
          default: begin
            rst_n = 1'b0;
            #(skew);
            clear_of_edges();
            presetn = 1'b0;
            #(length);
            rst_n = 1'b1;
            #(skew);
            presetn = 1'b1;
          end
        endcase
      end
    join
    stop_poller();
    prefix_on_reset = 1'b0;
    wait_idle();
    check_counters();
  endtask

  // ===========================================================================
  // directed: review cases, degenerate and long edges, random scenes
  // ===========================================================================
  task automatic run_directed();
    string names[$];
    int    c;
    case_list("reset,hazard,fifo,frame,empty,rules,degenerate,overflow,extremes,random,long", names);
    edge_gap_pct = 5;
    ready_pct    = 95;
    foreach (names[i]) begin
      c = load_case(names[i]);
      clear_counters();
      stream_case(c);
      check_case_counts(c);
    end
  endtask
