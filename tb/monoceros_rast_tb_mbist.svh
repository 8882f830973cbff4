// =============================================================================
// monoceros_rast_tb_mbist.svh    Memory test runs of the rasterizer testbench
// =============================================================================

  // ===========================================================================
  // Model figures and fault cases
  // ===========================================================================
  localparam int MAX_TESTS  = 16;
  localparam int TEST_WORDS = 3 * SRAMS + 1;

  int          test_cycles   = 0;
  int          clear_cycles  = 0;
  int          fail_latency  = 0;
  int          tests_in_file = 0;
  fault_t      test_fault  [MAX_TESTS][SRAMS];
  bit [31:0]   test_status [MAX_TESTS];
  bit [31:0]   test_record [MAX_TESTS][SRAMS];
  int          test_first  [MAX_TESTS][SRAMS];
  logic [31:0] test_words  [1 + MAX_TESTS * TEST_WORDS];

  // Figures from mbist.constants.hex, and the fault cases of mbist.tests.hex
  function automatic void load_mbist();
    string path;
    int    base;
    read_words({case_dir, "/mbist.constants.hex"});
    for (int i = 0; i < 7; i++)
      if (word_buf[i] == '1)
        fail("mbist.constants.hex is short");
    if (word_buf[6][31:8] != 0)
      fail("mbist.constants.hex gives a metal revision wider than 8 bits");
    id_value     = word_buf[0];
    metal_rev    = word_buf[6][7:0];
    test_cycles  = int'(word_buf[3]);
    clear_cycles = int'(word_buf[4]);
    fail_latency = int'(word_buf[5]);
    if (word_buf[1] != ENABLED_CYCLES || word_buf[2] != OPERATIONS)
      fail("mbist.constants.hex and the SRAM models differ in the length of a test");

    path = {case_dir, "/mbist.tests.hex"};
    if (!file_exists(path))
      fail($sformatf("missing %s", path));
    foreach (test_words[i]) test_words[i] = '1;
    $readmemh(path, test_words);
    tests_in_file = int'(test_words[0]);
    if (tests_in_file <= 0 || tests_in_file > MAX_TESTS)
      fail($sformatf("bad test count in %s", path));
    for (int t = 0; t < tests_in_file; t++) begin
      base = 1 + t * TEST_WORDS;
      if (test_words[base + SRAMS] == '1 || !test_words[base + SRAMS][1])
        fail($sformatf("%s holds fewer tests than its count", path));
      test_status[t] = test_words[base + SRAMS];
      for (int n = 0; n < SRAMS; n++) begin
        test_fault[t][n]  = fault_t'(test_words[base + n][29:0]);
        test_record[t][n] = test_words[base + SRAMS + 1 + n];
        test_first[t][n]  = (test_words[base + 2 * SRAMS + 1 + n] == 32'hFFFF_FFFF) ?
                            NO_FAILURE : int'(test_words[base + 2 * SRAMS + 1 + n]);
      end
    end
  endfunction

  // Every SRAM model has found its own number, once
  task automatic check_sram_models();
    for (int n = 0; n < SRAMS; n++)
      if (rast_tb_sram::instances[n] != 1)
        fail($sformatf("SRAM %0d has %0d models that claim it", n, rast_tb_sram::instances[n]));
    rast_tb_sram::checking = 1'b1;
  endtask

  // ===========================================================================
  // Test state as the bench knows it
  // ===========================================================================
  int  tests_accepted = 0;
  int  running_test   = -1;
  bit  results_known  = 1'b0;
  real test_rise      = 0.0;
  int  tests_done     = 0;

  // edge_ready and span_valid stay low from the test's start to DONE
  bit  test_active = 1'b0;

  always @(posedge clk)
    if (test_active && rst_n && $realtime > test_rise && $realtime < done_time() - clk_period)
      if (edge_ready !== 1'b0 || span_valid !== 1'b0)
        fail("edge_ready or span_valid high while a test runs");

  always @(negedge rst_n)
    test_active = 1'b0;

  function automatic void inject(int t);
    for (int n = 0; n < SRAMS; n++)
      rast_tb_sram::fault[n] = (t < 0) ? fault_t'(0) : test_fault[t][n];
  endfunction

  // Times of DONE and of each SRAM's first failing read, from BIST_EN's rise
  // at the macros (cycle J + 2 of the judgment in cycle J)
  function automatic real done_time();
    return test_rise + real'(test_cycles - 2) * clk_period;
  endfunction

  function automatic real read_time(int n);
    return test_rise + real'(test_first[running_test][n] + 1) * clk_period;
  endfunction

  // ===========================================================================
  // Start acknowledge against the judgment
  // ===========================================================================
  // The acknowledge of a start carries the verdict, so the core raises it at
  // the end of the judgment cycle at the earliest, one cycle after edge_ready
  // falls. It reaches apb_pready through the two flops of its synchronizer
  // and the registered output, so apb_pready rises at the third pclk edge
  // after that point or later.
  localparam int PCLK_HISTORY = 16;

  real    pclk_times [PCLK_HISTORY];
  longint pready_rise_pclk = 0;

  always @(posedge pclk)
    pclk_times[pclk_count % PCLK_HISTORY] = $realtime;

  always @(posedge apb_pready)
    pready_rise_pclk = pclk_count;

  // pclk edges from a time up to the last rise of apb_pready
  function automatic int pclk_edges_to_pready(real from_time);
    int edges;
    edges = 0;
    while (edges < PCLK_HISTORY && edges <= pready_rise_pclk
           && pclk_times[(pready_rise_pclk - edges) % PCLK_HISTORY] >= from_time)
      edges++;
    return edges;
  endfunction

  // One write of 1 to MBIST_CONTROL, started at a drive point. A start met
  // with edge_ready high, away from every reset, also has its acknowledge
  // timed against the fall of edge_ready.
  task automatic start_write(output bit accepted);
    bit [31:0] rdata;
    bit        err;
    bit        aborted;
    int        waits;
    bit        timed;
    bit        finished;
    real       fall_time;
    real       judged_time;
    int        core_start;
    int        apb_start;
    int        edges;

    timed      = edge_ready === 1'b1 && rst_n && presetn && pclk_count - rst_rise_pclk > 8;
    core_start = core_epoch;
    apb_start  = apb_epoch;
    finished   = 1'b0;
    fall_time  = -1.0;
    if (timed)
      fork
        while (!finished && fall_time < 0.0) begin
          @(posedge clk);
          #(CLK_DRIVE / 2.0);
          if (edge_ready !== 1'b1 && !finished)
            fall_time = clk_rise;
        end
      join_none

    apb_access(1'b1, ADDR_MBIST, {31'($urandom), 1'b1}, rdata, err, aborted, waits);
    finished = 1'b1;
    if (aborted)
      fail("memory test start cut by an APB reset");
    accepted = !err;

    if (timed && core_epoch == core_start && apb_epoch == apb_start) begin
      if (fall_time < 0.0)
        fail("edge_ready stayed high through a memory test start");
      judged_time = fall_time + 2.0 * clk_period;
      edges       = pclk_edges_to_pready(judged_time - 0.001);
      if (edges < 3)
        fail($sformatf("start completed %0d pclk edges after its judgment, edge_ready fell at %0.3f ns",
                       edges, fall_time));
      tally["starts timed against the judgment"]++;
    end
  endtask

  // Nothing starts after a refused start
  task automatic expect_refused(string reason);
    int previous [SRAMS];
    for (int n = 0; n < SRAMS; n++)
      previous[n] = rast_tb_sram::tests_started[n];
    wait_clk(24);
    for (int n = 0; n < SRAMS; n++)
      if (rast_tb_sram::tests_started[n] != previous[n])
        fail($sformatf("SRAM %0d started a test after a refused start (%s)", n, reason));
    tally[$sformatf("start refused: %s", reason)]++;
  endtask

  // An accepted start raises BIST_EN at every macro in one cycle
  task automatic expect_started(int t);
    int  waited;
    real accepted_at;
    accepted_at = access_done_time;
    tests_accepted++;
    waited = 0;
    while (rast_tb_sram::tests_started[0] != tests_accepted) begin
      @(posedge clk);
      if (++waited > 64)
        fail("no BIST_EN rose within 64 cycles of an accepted start");
    end
    wait_clk(2);
    for (int n = 0; n < SRAMS; n++) begin
      if (rast_tb_sram::tests_started[n] != tests_accepted)
        fail($sformatf("SRAM %0d saw %0d tests, the bench started %0d", n,
                       rast_tb_sram::tests_started[n], tests_accepted));
      if (rast_tb_sram::enable_rise[n] != rast_tb_sram::enable_rise[0])
        fail($sformatf("BIST_EN rose at SRAM %0d at %0.3f ns and at SRAM 0 at %0.3f ns", n,
                       rast_tb_sram::enable_rise[n], rast_tb_sram::enable_rise[0]));
    end
    test_rise     = rast_tb_sram::enable_rise[0];
    if (test_rise < access_setup_time || test_rise > accepted_at + 4.0 * clk_period)
      fail($sformatf("BIST_EN rose %0.1f cycles after the start completed",
                     (test_rise - accepted_at) / clk_period));
    running_test  = t;
    results_known = t >= 0;
    test_active   = 1'b1;
  endtask

  task automatic begin_test(int t);
    bit accepted;
    inject(t);
    pclk_drive_point();
    start_write(accepted);
    if (!accepted)
      fail($sformatf("start of test %0d refused with the core idle", t));
    expect_started(t);
  endtask

  // ===========================================================================
  // Status against the model while and after a test runs
  // ===========================================================================
  // The core samples a register between the setup phase and the completion.
  task automatic judge_status(bit [31:0] rdata);
    real slack;
    slack = 2.0 * clk_period;
    if (access_done_time < done_time() - slack && rdata[1:0] != 2'b01)
      fail($sformatf("MBIST_STATUS 0x%08h before the test's end, BUSY expected", rdata));
    if (access_setup_time > done_time() + slack && rdata[1:0] != 2'b10)
      fail($sformatf("MBIST_STATUS 0x%08h after the test's end, DONE expected", rdata));
    if (!results_known)
      return;
    for (int n = 0; n < SRAMS; n++) begin
      if (test_first[running_test][n] == NO_FAILURE) begin
        if (rdata[2 + n])
          fail($sformatf("MBIST_STATUS 0x%08h flags SRAM %0d, which has no fault", rdata, n));
      end else begin
        if (access_setup_time > read_time(n) + real'(fail_latency + 2) * clk_period && !rdata[2 + n])
          fail($sformatf("MBIST_STATUS 0x%08h lacks SRAM %0d, %0d cycles after its failing read", rdata, n,
                         int'((access_setup_time - read_time(n)) / clk_period)));
        if (access_done_time < read_time(n) && rdata[2 + n])
          fail($sformatf("MBIST_STATUS 0x%08h flags SRAM %0d before its failing read", rdata, n));
      end
    end
  endtask

  task automatic read_status(output bit [31:0] rdata, output bit err);
    bit aborted;
    int waits;
    apb_access(1'b0, ADDR_MSTATUS, $urandom, rdata, err, aborted, waits);
    if (!aborted && !err)
      judge_status(rdata);
  endtask

  // Records read during a test hold 0 or the record of the first failing read
  task automatic read_records();
    bit [31:0] rdata;
    bit        err;
    bit        aborted;
    int        waits;
    for (int n = 0; n < SRAMS; n++) begin
      apb_access(1'b0, ADDR_MFAIL + 12'(4 * n), $urandom, rdata, err, aborted, waits);
      if (aborted || err || !results_known)
        continue;
      if (rdata != 0 && rdata != test_record[running_test][n])
        fail($sformatf("MBIST_FAIL%0d read 0x%08h during the test, the model gives 0x%08h", n, rdata,
                       test_record[running_test][n]));
      if (test_first[running_test][n] != NO_FAILURE && rdata == 0
          && access_setup_time > read_time(n) + real'(fail_latency + 2) * clk_period)
        fail($sformatf("MBIST_FAIL%0d still 0, %0d cycles after its failing read", n,
                       int'((access_setup_time - read_time(n)) / clk_period)));
    end
  endtask

  // Polls MBIST_STATUS until DONE, then checks that every macro saw a whole test
  task automatic wait_done();
    bit [31:0] rdata;
    bit        err;
    int        gap;
    do begin
      gap = ($realtime < done_time() - 400.0) ? $urandom_range(60, 8) : $urandom_range(2, 1);
      repeat (gap) pclk_drive_point();
      read_status(rdata, err);
      if (err && rst_n)
        fail("MBIST_STATUS read failed during a test");
      if ($realtime > done_time() + 2000.0 * clk_period)
        fail("memory test did not end");
    end while (!rdata[1]);
    test_active = 1'b0;
    tests_done++;
    for (int n = 0; n < SRAMS; n++)
      if (rast_tb_sram::tests_completed[n] != tests_done)
        fail($sformatf("SRAM %0d completed %0d tests, the bench saw %0d end", n,
                       rast_tb_sram::tests_completed[n], tests_done));
  endtask

  // Status and records against the model. The models' own first bad reads
  // must agree with the model's, or the bench and the model differ.
  task automatic check_results(int t);
    int seen;
    for (int n = 0; n < SRAMS; n++) begin
      seen = rast_tb_sram::first_bad_read[n];
      if (seen != test_first[t][n])
        fail($sformatf("test %0d SRAM %0d: the SRAM model failed first at %s, the model at %s", t, n,
                       (seen == NO_FAILURE) ? "no read" : operation_text(seen),
                       (test_first[t][n] == NO_FAILURE) ? "no read" : operation_text(test_first[t][n])));
    end
    pclk_drive_point();
    reg_expect(ADDR_MSTATUS, test_status[t]);
    for (int n = 0; n < SRAMS; n++)
      reg_expect(ADDR_MFAIL + 12'(4 * n), test_record[t][n]);
  endtask

  task automatic check_cleared();
    pclk_drive_point();
    reg_expect(ADDR_MSTATUS, 0);
    for (int n = 0; n < SRAMS; n++)
      reg_expect(ADDR_MFAIL + 12'(4 * n), 0);
  endtask

  task automatic run_test(int t);
    begin_test(t);
    wait_done();
    check_results(t);
  endtask

  // ===========================================================================
  // scan_en pulses
  // ===========================================================================
  // A scan_en level across a clock edge is a scan shift of the stitched
  // netlist, which the gate runs also simulate. The pulse is therefore held
  // inside the high phase of clk and clear of any pclk edge, where the SRAM
  // models check that every enable is held at 0.
  task automatic scan_pulse();
    forever begin
      @(posedge clk);
      if (pclk_rise + PCLK_PERIOD - $realtime > 4.0 && $realtime - pclk_rise > 0.5)
        break;
    end
    #1.0;
    scan_en = 1'b1;
    #2.0;
    scan_en = 1'b0;
    tally["scan_en pulses"]++;
  endtask

  // ===========================================================================
  // mbist_faults: fault-free test, then every fault kind in every macro type
  // ===========================================================================
  task automatic run_mbist_faults();
    string names[$];
    int    first;
    int    last;
    bit    accepted;

    case_list("frame,rules", names);
    first = load_case(names[0]);
    last  = load_case(names[names.size() - 1]);
    edge_gap_pct = 5;
    ready_pct    = 90;
    junk_pct     = 30;

    // After power-up the setup drops records until a header
    wait_clk(clear_cycles + 64);
    for (int t = 0; t < tests_in_file; t++) begin
      run_test(t);
      check_counters();
      pclk_drive_point();
      reg_expect(ADDR_CONFIG, 32'(cfg_value));

      // Power window inside the fault-free test
      if (t == 0) begin
        $display("FIGURE mbist_from_ns %0d", longint'($ceil(test_rise + 1000.0 * clk_period)));
        $display("FIGURE mbist_to_ns %0d",
                 longint'($floor(test_rise + real'(ENABLED_CYCLES - 1000) * clk_period)));
      end

      // The lanes clear after every test, and no start is taken meanwhile
      if (t == 1) begin
        pclk_drive_point();
        start_write(accepted);
        if (accepted)
          fail("start accepted while the lanes clear after a test");
        expect_refused("lanes clearing after a test");
        check_results(t);
      end

      // First frame after a passing test and after a failing one
      if (t == 0 || t == tests_in_file - 1) begin
        clear_counters();
        enqueue_junk(5);
        stream_case((t == 0) ? first : last);
        check_case_counts((t == 0) ? first : last);
        check_results(t);
      end else
        wait_clk(clear_cycles + 32);
    end
    inject(-1);
  endtask

  // ===========================================================================
  // mbist_start: where a start meets traffic, a record or a running test
  // ===========================================================================
  bit  ready_seen     = 1'b0;
  bit  ready_before   = 1'b0;
  longint ready_fall_cycle = 0;
  longint ready_rise_cycle = 0;

  always @(posedge clk) begin
    if (ready_before && !edge_ready)
      ready_fall_cycle = cycle;
    if (!ready_before && edge_ready)
      ready_rise_cycle = cycle;
    ready_before = edge_ready;
  end

  function automatic int empty_band(int c);
    for (int b = case_band_base[c]; b < case_band_base[c] + case_bands[c]; b++)
      if (band_header[b] == band_end[b] && edge_pool[band_header[b]][66] == 1'b0)
        return b;
    fail($sformatf("case %s has no empty band under the nonzero rule", case_name[c]));
    return -1;
  endfunction

  // Starts while a case streams, each refused while a band is in flight
  task automatic refused_in_traffic(int c);
    bit     accepted;
    bit     in_flight;
    int     bands_in;
    int     starts;
    starts = 0;
    fork
      stream_case(c);
      while (case_done[c] < case_bands[c] - 1) begin
        wait_clk($urandom_range(900, 150));
        if (starts % 3 == 2)
          scan_pulse();
        pclk_drive_point();
        if (!band_open && exp_beat.size() == 0)
          continue;
        if (starts % 4 == 1)
          ready_low = 1'b1;
        bands_in = int'(track[BANDS_IN]);
        start_write(accepted);
        in_flight = bands_in > int'(track[BANDS_OUT]);
        ready_low = 1'b0;
        starts++;
        if (accepted && in_flight)
          fail("start accepted with a band in flight");
        if (accepted) begin
          expect_started(-1);
          wait_done();
          tally["start accepted between bands"]++;
        end else
          expect_refused("band in flight");
      end
    join
    if (starts < 4)
      fail("too few starts met the traffic");
  endtask

  task automatic run_mbist_start();
    string names[$];
    int    traffic;
    int    holder;
    int    band;
    bit    accepted;
    bit    taken;
    bit    start_done;
    bit    header_lowers_ready;
    int    step;
    int    same_cycle;
    bit [31:0] rdata;
    bit    err;

    case_list("hazard,empty", names);
    traffic = load_case(names[0]);
    holder  = load_case(names[names.size() - 1]);
    band    = empty_band(holder);
    edge_gap_pct = 0;
    ready_pct    = 100;
    wait_clk(clear_cycles + 64);

    // Starts refused while traffic is in flight, then the stream completes
    clear_counters();
    refused_in_traffic(traffic);
    check_case_counts(traffic);

    // A start just after an empty band, with its span_last beat held
    pclk_drive_point();
    config_write(ADDR_CONFIG, 32'h0);
    ready_low = 1'b1;
    band_done[band] = 1'b0;
    enqueue(band_header[band], band_end[band]);
    while (presenting || send_q.size() != 0)
      @(posedge clk);
    wait_clk(2);
    header_lowers_ready = ready_fall_cycle == last_take_cycle + 1;
    pclk_drive_point();
    start_write(accepted);
    if (accepted)
      fail("start accepted just after an empty band was taken");
    expect_refused("just after an empty band");
    // The verdict must reach the APB side at every phase of pclk against clk
    wait_clk(200);
    for (int k = 0; k < 64; k++) begin
      repeat (1 + k % 3) pclk_drive_point();
      start_write(accepted);
      if (accepted)
        fail("start accepted with an empty band's span_last beat held");
      tally["starts refused with a span_last beat held"]++;
    end
    expect_refused("span_last beat held");
    if (edge_ready !== 1'b1)
      fail("edge_ready did not return after a refused start");
    ready_low = 1'b0;
    while (!band_done[band])
      @(posedge clk);
    wait_clk(64);

    // A start against an empty band offered one cycle later at each step.
    // A record taken before the hold refuses the start; otherwise the test
    // runs and the record waits for it.
    inject(1);
    same_cycle = 0;
    taken      = 1'b1;
    for (step = 0; taken; step++) begin
      if (step > 40)
        fail("no start was accepted ahead of the offered record");
      pclk_drive_point();
      band_done[band] = 1'b0;
      start_done      = 1'b0;
      fork
        begin
          start_write(accepted);
          start_done = 1'b1;
        end
        begin
          wait_clk(step / 2);
          #(real'(step % 2) * clk_period / 2.0);
          enqueue(band_header[band], band_end[band]);
          while ((presenting || send_q.size() != 0) && !start_done)
            @(posedge clk);
        end
      join
      taken = !presenting && send_q.size() == 0;
      if (taken && accepted)
        fail($sformatf("start accepted though the record was taken in cycle %0d", last_take_cycle));
      if (!accepted && !(taken && last_take_cycle <= access_done_cycle))
        fail("start refused with the core idle and the record still offered");
      if (taken) begin
        if (ready_fall_cycle == last_take_cycle + 1)
          same_cycle++;
        expect_refused("record taken at the start");
        while (!band_done[band])
          @(posedge clk);
        wait_clk(32);
      end
    end
    // Taken in the last cycle before the hold lowered edge_ready, unless a
    // header alone lowers it
    if (header_lowers_ready)
      $display("an empty band alone lowers edge_ready, so the cycle of the hold is not seen");
    else if (same_cycle == 0)
      fail("no step took the record in the cycle that lowered edge_ready");
    tally["steps with the record taken as the hold rose"] += same_cycle;

    // The test runs with the record offered and edge_ready low
    expect_started(1);
    start_poller();
    repeat (3) begin
      wait_clk($urandom_range(2000, 600));
      repeat (4) scan_pulse();
      pclk_drive_point();
      read_status(rdata, err);
      if (err || !rdata[0])
        fail($sformatf("MBIST_STATUS read 0x%08h during a test", rdata));
      read_records();
      config_write(ADDR_CONFIG, 32'h1);
      reg_expect(ADDR_CONFIG, 32'h1);
      config_write(ADDR_CONFIG, 32'h0);
      pclk_drive_point();
      start_write(accepted);
      if (accepted)
        fail("start accepted while a test runs");
      expect_refused("test running");
    end
    if (!presenting)
      fail("the offered record was taken during the test");
    wait_done();
    stop_poller();
    while (presenting)
      @(posedge clk);
    if (last_take_time < done_time() - 2.0 * clk_period || last_take_time > done_time() + 4.0 * clk_period)
      fail($sformatf("record taken %0.1f cycles after DONE, expected in the cycle after it",
                     (last_take_time - done_time()) / clk_period));
    check_results(1);
    inject(-1);
    while (!band_done[band])
      @(posedge clk);

    // The first frame after the test
    clear_counters();
    stream_case(traffic);
    check_case_counts(traffic);
    check_results(1);
  endtask

  // ===========================================================================
  // mbist_resets: each reset alone in mid-test, and both together
  // ===========================================================================
  // A reset of the minimum length in mid-test. An APB reset alone cuts a
  // status read. A band's records are offered from the reset on where given,
  // and an access starts in the first pclk cycle after the release.
  task automatic reset_in_test(bit core, bit apb, int band, output bit [31:0] rdata, output bit err);
    bit    aborted;
    int    waits;
    string kind;
    fork
      if (apb && !core)
        read_status(rdata, err);
      begin
        wait_clk(3);
        #(1.7);
        clear_of_edges();
        if (core)
          rst_n = 1'b0;
        if (apb)
          presetn = 1'b0;
        #(0.01);
        if (band >= 0) begin
          band_done[band] = 1'b0;
          enqueue(band_header[band], band_end[band]);
        end
        #(RESET_MIN - 0.01);
        rst_n   = 1'b1;
        presetn = 1'b1;
      end
    join
    apb_access(1'b0, ADDR_MSTATUS, $urandom, rdata, err, aborted, waits);
    if (aborted)
      fail("MBIST_STATUS access after a reset was cut");
    if (core && apb)
      kind = "both resets";
    else if (core)
      kind = "core reset";
    else
      kind = "APB reset";
    tally[{kind, " in a test"}]++;
  endtask

  task automatic run_mbist_resets();
    string     names[$];
    int        c;
    int        band;
    bit [31:0] rdata;
    bit        err;
    bit        accepted;

    case_list("reset", names);
    c    = load_case(names[0]);
    band = smallest_band(c);
    edge_gap_pct = 0;
    ready_pct    = 100;
    wait_clk(clear_cycles + 64);

    // Core reset alone: the test is abandoned and its status cleared
    begin_test(2);
    wait_clk(4000);
    pclk_drive_point();
    read_status(rdata, err);
    if (rdata[11:2] == 0)
      fail("no fail bit up before the core reset");
    reset_in_test(1'b1, 1'b0, band, rdata, err);
    if (!err && rdata != 0)
      fail($sformatf("MBIST_STATUS read 0x%08h just after a core reset", rdata));
    results_known = 1'b0;
    for (int n = 0; n < SRAMS; n++) begin
      if (rast_tb_sram::enable_fall[n] < rst_fall_time
          || rast_tb_sram::enable_fall[n] > rst_fall_time + 1.5 * clk_period)
        fail($sformatf("BIST_EN of SRAM %0d did not fall with the core reset", n));
      if (rast_tb_sram::tests_completed[n] != tests_done)
        fail($sformatf("SRAM %0d completed a test abandoned by the core reset", n));
    end
    repeat (4) pclk_drive_point();
    check_cleared();
    while (!band_done[band])
      @(posedge clk);
    wait_idle();
    check_counters();
    check_cleared();

    // APB reset alone: the test runs on, with the record waiting
    begin_test(3);
    wait_clk(3000);
    reset_in_test(1'b0, 1'b1, band, rdata, err);
    if (err || !rdata[0])
      fail($sformatf("MBIST_STATUS access just after an APB reset gave 0x%08h, error %0d", rdata, err));
    judge_status(rdata);
    wait_done();
    check_results(3);
    while (!band_done[band])
      @(posedge clk);
    wait_idle();
    check_counters();
    check_results(3);
    wait_clk(clear_cycles);

    // Both resets: the core reset applies
    begin_test(4);
    wait_clk(6000);
    reset_in_test(1'b1, 1'b1, -1, rdata, err);
    if (!err && rdata != 0)
      fail($sformatf("MBIST_STATUS read 0x%08h just after both resets", rdata));
    results_known = 1'b0;
    for (int n = 0; n < SRAMS; n++)
      if (rast_tb_sram::tests_completed[n] != tests_done)
        fail($sformatf("SRAM %0d completed a test abandoned by both resets", n));
    repeat (4) pclk_drive_point();
    check_cleared();
    pclk_drive_point();
    start_write(accepted);
    if (accepted)
      fail("start accepted while the lanes clear after a core reset");
    expect_refused("lanes clearing after a core reset");

    // A whole test after the abandoned ones, then a frame
    wait_clk(clear_cycles);
    run_test(5);
    inject(-1);
    clear_counters();
    stream_case(c);
    check_case_counts(c);
    check_results(5);
  endtask

  // Every macro saw exactly the tests that the bench started
  task automatic finish_mbist();
    for (int n = 0; n < SRAMS; n++)
      if (rast_tb_sram::tests_started[n] != tests_accepted)
        fail($sformatf("SRAM %0d saw %0d tests, the bench started %0d", n,
                       rast_tb_sram::tests_started[n], tests_accepted));
  endtask
