  // A carry across bit 32 of a 64-bit event counter needs 2^32 events, at least 2^36 clk cycles at
  // one event in 16, so test=counter_carry preloads the counters near it. Only the top
  // lovat_rwl_backdoor_tb can preload, and the sign-off runs leave that test out.

  // test selection

  initial begin
    logic [63:0] seed_value;
    real period_value;
    model = new();
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed_value)) seed = seed_value;
    if ($value$plusargs("period_ns=%f", period_value)) clk_period = period_value;
    model.verbose = $test$plusargs("verbose");
    random = new(seed ^ 64'h7465_7374);
    u_host.reseed(seed);
    u_move.reseed(seed);
    u_transport.reseed(seed);
    u_read_check.reseed(seed);
    u_summary.reseed(seed);
    if (crc32c_string("123456789") !== 32'hE306_9283) bench_fail("crc-32c of 123456789 is wrong in the bench");
    $display("test %s seed %0d clk %0.3f ns hclk %0.3f ns", test_name, seed, clk_period, hclk_period);
    case (test_name)
      "workload": test_workload();
      "read_check_latency": test_read_check_latency();
      "read_check_load": test_read_check_load();
      "compaction": test_compaction();
      "resets": test_resets();
      "reset_phases": test_reset_phases();
      "errors": test_errors();
      "registers": test_registers();
      "backpressure": test_backpressure();
      "overflow": test_overflow();
      "model_cases": test_model_cases();
      "counter_carry": test_counter_carry();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL: watchdog at cycle %0d in test %s", cycle, test_name);
        $finish;
      end
    end
  end

  // a stream of host pages, one page a set
  task automatic queue_pages(int count, int first_set, int tag_base);
    for (int index = 0; index < count; index++) begin
      u_host.send_page(page_in_set((first_set + index) % 512, tag_base + index));
    end
  endtask

  // cycles a record over the window of records that start between two times
  function automatic real cycles_per_record(longint from_cycle, longint to_cycle, output real start_ns,
                                            output real end_ns, output int count);
    longint first;
    longint last;
    first = -1;
    last = -1;
    count = 0;
    foreach (model.record_starts[index]) begin
      if (model.record_starts[index] >= from_cycle && model.record_starts[index] <= to_cycle) begin
        if (first < 0) first = model.record_starts[index];
        last = model.record_starts[index];
        count++;
      end
    end
    start_ns = first * clk_period;
    end_ns = last * clk_period;
    if (count < 2) return 0.0;
    return real'(last - first) / real'(count - 1);
  endfunction

  // while only host pages flow and every output takes each beat, host_tready falls only for a header
  // beat, in the cycle in which one leaves on the outputs or next to it
  task automatic watch_host_stalls(int pages);
    longint stalls[$];
    longint headers[$];
    int beats;
    bit explained;
    beats = 0;
    while (beats < 128 * pages) begin
      @(posedge clk);
      if (host_tvalid && host_tready) beats++;
      if (host_tvalid && !host_tready) stalls.push_back(cycle);
      if (pri_tvalid && pri_tready && pri_tlast) headers.push_back(cycle);
    end
    foreach (stalls[index]) begin
      explained = 0;
      foreach (headers[other]) begin
        if (headers[other] + 1 >= stalls[index] && headers[other] <= stalls[index] + 1) explained = 1;
      end
      if (!explained) bench_fail($sformatf("host_tready fell at cycle %0d with no header beat leaving", stalls[index]));
    end
  endtask

  // sustained workload, idle and then host pages at full rate with move lists
  task automatic test_workload();
    logic [31:0] moves[$];
    int host_pages;
    longint steady_from;
    longint host_done;
    real rate;
    int count;
    watchdog_cycles = 40000;
    u_transport.round_trip_low = ROUND_TRIP_MAX;
    u_transport.round_trip_high = ROUND_TRIP_MAX;
    u_transport.return_latency = 20;
    power_up();
    enable_engine();

    idle_start_ns = $realtime;
    cycles(2000);
    idle_end_ns = $realtime;

    // pages in distinct sets; every tenth rewrites the page three before it
    fork
      watch_host_stalls(12);
    join_none
    host_pages = 84;
    for (int index = 0; index < host_pages; index++) begin
      if (index % 10 == 9) u_host.send_page(page_in_set(index - 3, 5000 + index - 3));
      else u_host.send_page(page_in_set(index, 5000 + index));
    end

    // move lists while the host stream runs, each with a live record and one that a rewrite overtook
    fork
      begin
        for (int list = 0; list < 7; list++) begin
          int live;
          int overtaken;
          live = 10 * list + 1;
          overtaken = 10 * list + 6;
          while (model.records.size() < overtaken + 8 && model.records.size() < 200) @(posedge clk);
          moves.delete();
          moves.push_back(model.records[live].offset);
          moves.push_back(model.records[overtaken].offset);
          u_move.send_list(moves);
        end
      end
    join_none

    while (!u_host.idle()) @(posedge clk);
    host_done = cycle;
    quiesce(20000, "the workload");
    steady_from = 0;
    foreach (model.records[index]) begin
      if (steady_from == 0 && model.records[index].completed > 0) steady_from = model.records[index].completed + 258;
    end
    rate = cycles_per_record(steady_from, host_done, full_start_ns, full_end_ns, count);
    $display("FIGURE cycles_per_record %0.2f", rate);
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
    $display("FIGURE full_start_ns %0.1f", full_start_ns);
    $display("FIGURE full_end_ns %0.1f", full_end_ns);
    $display("workload: %0d records in the steady window", count);
    if (count < 20) bench_fail($sformatf("only %0d records in the steady window", count));
    if (rate > 129.0) bench_fail($sformatf("sustained rate %0.2f cycles a record, more than 129", rate));

    disable_engine();
    wait_summaries();
    check_counters();
    check_snapshot();
  endtask

  // uncontended read checks, answered within 7 cycles
  task automatic test_read_check_latency();
    logic [35:0] pages[$];
    watchdog_cycles = 30000;
    u_transport.round_trip_low = 60;
    u_transport.round_trip_high = 60;
    model.rc_bound = 7;

    // a read check and a page in the first cycle after the reset, before any enable
    rst_n = 0;
    hresetn = 0;
    model.fabric_reset_assert();
    cycles(12);
    hresetn = 1;
    cycles(4);
    core_reset_end();
    u_host.send_page(page_in_set(3, 77));
    wait_core_ready();
    cycles(300);
    if (model.records.size() != 0) bench_fail("a page was sent before the engine was enabled");
    enable_engine();
    wait_records(1);
    quiesce(2000);

    // pending, logged and not indexed, one at a time
    for (int index = 0; index < 6; index++) pages.push_back(page_in_set(40 + index, 300 + index));
    u_transport.hold_completions = 1;
    foreach (pages[index]) u_host.send_page(pages[index]);
    wait_records(7);
    while (pri_tvalid || mir_tvalid) @(posedge clk);
    cycles(20);
    foreach (pages[index]) begin
      u_read_check.check_page(pages[index]);
      cycles(14);
      u_read_check.check_page(page_in_set(40 + index, 900 + index));
      cycles(14);
    end
    u_transport.hold_completions = 0;
    quiesce(3000);
    foreach (pages[index]) begin
      u_read_check.check_page(pages[index]);
      cycles(12);
    end

    // back-to-back checks while idle
    foreach (pages[index]) u_read_check.check_page(pages[index]);
    u_read_check.check_page(page_in_set(3, 77));
    cycles(40);

    // a page rewritten while its record is pending
    u_transport.hold_completions = 1;
    u_host.send_page(pages[2]);
    u_host.send_page(pages[2]);
    wait_records(9);
    while (pri_tvalid || mir_tvalid) @(posedge clk);
    cycles(20);
    u_read_check.check_page(pages[2]);
    cycles(14);
    u_transport.hold_completions = 0;
    quiesce(3000);
    u_read_check.check_page(pages[2]);
    cycles(14);

    // read checks right after the reset and its sweep, with the record cleared
    core_reset();
    wait_core_ready();
    u_read_check.check_page(pages[0]);
    cycles(14);
    quiesce(1000);
    $display("FIGURE read_check_cycles %0d", model.rc_worst);
    if (model.rc_worst > 7) bench_fail($sformatf("read-check latency %0d cycles, more than 7", model.rc_worst));
    enable_engine();
    check_snapshot();
  endtask

  // read checks on every cycle during a workload, and a full tracker with checks of its head
  task automatic test_read_check_load();
    real rate;
    real start_ns;
    real end_ns;
    int count;
    longint started;
    longint host_done;
    logic [31:0] moves[$];
    logic [35:0] head_page;
    int quiet;
    watchdog_cycles = 60000;
    u_transport.round_trip_low = 150;
    u_transport.round_trip_high = 150;
    power_up();
    enable_engine();
    model.rc_bound = 11;

    for (int index = 0; index < 48; index++) u_read_check.pool.push_back(page_in_set(index, 7000 + index));
    for (int index = 0; index < 8; index++) u_read_check.pool.push_back(page_in_set(index, 7100 + index));
    u_read_check.continuous = 1;
    queue_pages(48, 0, 7000);
    started = cycle;
    fork
      begin
        for (int list = 0; list < 4; list++) begin
          while (model.records.size() < 8 * list + 6) @(posedge clk);
          moves.delete();
          moves.push_back(model.records[8 * list + 1].offset);
          u_move.send_list(moves);
        end
      end
    join_none
    while (!u_host.idle()) @(posedge clk);
    host_done = cycle;
    rate = cycles_per_record(started + 5 * 129, host_done, start_ns, end_ns, count);
    $display("FIGURE loaded_cycles_per_record %0.2f", rate);
    if (rate > 129.0) bench_fail($sformatf("rate under read checks %0.2f cycles a record, more than 129", rate));
    u_read_check.continuous = 0;
    quiesce(6000);
    $display("FIGURE loaded_read_check_cycles %0d", model.rc_worst);

    // a page checked as soon as its record's first beat shows at the outputs answers pending
    for (int index = 0; index < 16; index++) begin
      int count_before;
      count_before = model.records.size();
      u_host.send_page(page_in_set(index, index % 2 == 0 ? 7000 + index : 7200 + index));
      while (!(model.host_pending.size() > 0 && (pri_tvalid || mir_tvalid))) @(negedge clk);
      u_read_check.check_page(page_in_set(index, index % 2 == 0 ? 7000 + index : 7200 + index));
      wait_records(count_before + 1);
      quiesce(2000);
    end

    // full tracker, with the head page checked while its slot is freed and reused
    // The engine stops at the tracker's size, which lies between 50 and 64 entries.
    u_transport.hold_completions = 1;
    head_page = page_in_set(100, 8000);
    u_host.send_page(head_page);
    for (int index = 1; index < TRACKER_MAXIMUM + 3; index++) u_host.send_page(page_in_set(100 + index, 8000 + index));
    quiet = 0;
    while (quiet < 400) begin
      @(negedge clk);
      quiet = (pri_tvalid || mir_tvalid) ? 0 : quiet + 1;
    end
    $display("read_check_load: the tracker holds %0d records", model.inflight.size());
    if (model.inflight.size() < TRACKER_MINIMUM || model.inflight.size() > TRACKER_MAXIMUM) begin
      bench_fail($sformatf("%0d records in flight with the tracker full", model.inflight.size()));
    end
    u_read_check.pool.delete();
    u_read_check.pool.push_back(head_page);
    u_read_check.pool.push_back(page_in_set(101, 8001));
    u_read_check.continuous = 1;
    cycles(20);
    u_transport.hold_completions = 0;
    cycles(400);
    u_read_check.continuous = 0;
    quiesce(8000);
    check_counters();
    check_snapshot();
  endtask

  task automatic send_moves(logic [31:0] first, logic [31:0] second = 32'hFFFF_FFFF);
    logic [31:0] moves[$];
    moves.push_back(first);
    if (second != 32'hFFFF_FFFF) moves.push_back(second);
    u_move.send_list(moves);
  endtask

  // the host's side of a drop report: a move that the horizon dropped is sent again in a later list,
  // unless the host's records show it overtaken, since a list never names an overtaken record
  bit          host_resends_on = 0;
  bit          summary_in_packet = 0;
  logic [31:0] resent_offsets[$];
  int          resends_skipped = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      summary_in_packet = 0;
    end else if (sum_tvalid === 1'b1 && sum_tready === 1'b1) begin
      if (!summary_in_packet && sum_tdata[63] && host_resends_on) host_resend(sum_tdata[31:0]);
      summary_in_packet = !sum_tlast;
    end
  end

  function automatic void host_resend(logic [31:0] old_offset);
    record_item record;
    logic [31:0] moves[$];
    if (!model.by_offset.exists(old_offset)) begin
      resends_skipped++;
      return;
    end
    record = model.by_offset[old_offset];
    if (model.page_history[record.page][$] != record || old_offset inside {resent_offsets}) begin
      resends_skipped++;
      return;
    end
    moves.push_back(old_offset);
    u_move.send_list(moves);
    resent_offsets.push_back(old_offset);
  endfunction

  // each resent move found its record live and re-appended it as the page's latest
  task automatic check_resends(int expected);
    record_item latest;
    logic [35:0] page;
    $display("host resends: %0d moves resent after drop reports, %0d reports of overtaken records", resent_offsets.size(),
             resends_skipped);
    if (resent_offsets.size() != expected) begin
      bench_fail($sformatf("the host resent %0d moves after drop reports, expected %0d", resent_offsets.size(), expected));
    end
    foreach (resent_offsets[index]) begin
      page = model.by_offset[resent_offsets[index]].page;
      latest = model.page_history[page][$];
      if (!latest.moved || latest.old_offset !== resent_offsets[index]) begin
        bench_fail($sformatf("the resent move of old offset %08h left page %09h at offset %08h, not re-appended",
                             resent_offsets[index], page, latest.offset));
      end
    end
  endtask

  // live, overtaken and corrupted returns, stale returns, and horizon drops with their reports
  task automatic test_compaction();
    logic [35:0] pages[$];
    logic [31:0] offsets[$];
    logic [35:0] horizon_page;
    logic [31:0] horizon_offset;
    logic [31:0] moved_offset;
    int fillers;
    int quiet;
    longint first_out;
    longint last_list;
    watchdog_cycles = 130000;
    u_transport.round_trip_low = 80;
    u_transport.round_trip_high = 80;
    power_up();
    enable_engine();

    for (int index = 0; index < 10; index++) pages.push_back(page_in_set(200 + index, 400 + index));
    foreach (pages[index]) u_host.send_page(pages[index]);
    quiesce(4000);
    foreach (pages[index]) offsets.push_back(offset_of_page(pages[index]));

    // live records are re-appended as moved, with the same page and CRC
    send_moves(offsets[0], offsets[1]);
    quiesce(3000);
    moved_offset = offset_of_page(pages[0]);
    if (moved_offset == offsets[0]) bench_fail("the live record of the first page was not re-appended");

    // overtaken by a rewrite, by a moved record, and a moved record moved again
    u_host.send_page(pages[2]);
    quiesce(2000);
    send_moves(offsets[2], offsets[0]);
    quiesce(3000);
    send_moves(moved_offset);
    quiesce(3000);

    // a CRC error, then a header offset error that must not stop the mover
    reg_write(REG_IRQ_ENABLE, 32'h7);
    u_transport.corrupt_next.push_back(1);
    send_moves(offsets[3]);
    quiesce(3000);
    u_transport.corrupt_next.push_back(2);
    u_transport.corrupt_next.push_back(0);
    send_moves(offsets[4], offsets[5]);
    quiesce(3000);
    if (offset_of_page(pages[5]) == offsets[5]) bench_fail("compaction stopped after a return with a wrong header offset");
    check_irq_state();
    reg_write(REG_IRQ_STATUS, 32'h6);
    check_irq_state();

    // a stale return ahead of the real one is discarded and leaves the request outstanding
    u_transport.corrupt_next.push_back(3);
    send_moves(offsets[6]);
    quiesce(3000);
    if (offset_of_page(pages[6]) == offsets[6]) bench_fail("the record behind a stale return was not re-appended");

    // a current return cut short by TLAST is discarded; one that runs past its header is a header error
    u_transport.corrupt_next.push_back(4);
    send_moves(offsets[8]);
    quiesce(3000);
    if (offset_of_page(pages[8]) == offsets[8]) bench_fail("the record behind a short return was not re-appended");
    u_transport.corrupt_next.push_back(5);
    send_moves(offsets[9]);
    quiesce(3000);
    check_counters();
    check_snapshot();
    disable_engine();
    wait_summaries();

    // a newer write evicted before its move is processed, so the move is dropped by the horizon and reported
    fill_set_and_deliver(300, 10, horizon_page, horizon_offset);
    enable_engine();
    u_transport.request_ready_percent = 0;
    u_host.send_page(horizon_page);
    quiesce(3000);
    send_moves(horizon_offset);
    while (!crq_valid) @(posedge clk);
    evict_newer_write(300, 19);
    u_transport.request_ready_percent = 100;
    quiesce(3000);
    u_read_check.check_page(horizon_page);
    cycles(30);
    check_counters();

    // the stamp belongs to the list's first beat, even when later entries wait
    fill_set_and_deliver(310, 20, horizon_page, horizon_offset);
    enable_engine();
    u_host.send_page(horizon_page);
    quiesce(3000);
    u_move.present_limit = u_move.presented + 1;
    send_moves(offsets[7], horizon_offset);
    while (u_move.entries_sent < u_move.present_limit) @(posedge clk);
    cycles(20);
    evict_newer_write(310, 29);
    u_move.present_limit = -1;
    quiesce(3000);
    check_counters();

    // the stamp is taken at the first presentation while the move queue is full
    fill_set_and_deliver(320, 30, horizon_page, horizon_offset);
    enable_engine();
    u_host.send_page(horizon_page);
    u_host.send_page(page_in_set(321, 31));
    quiesce(3000);
    u_transport.request_ready_percent = 0;
    fillers = 0;
    quiet = 0;
    while (quiet < 4 && fillers < 300) begin
      if (u_move.idle()) begin
        if (mv_tready === 1'b0) begin
          quiet++;
        end else begin
          quiet = 0;
          send_moves(offset_of_page(page_in_set(321, 31)));
          fillers++;
        end
      end
      @(posedge clk);
    end
    if (fillers >= 300) bench_fail("the move queue never filled");
    $display("compaction: the move queue filled after %0d entries", fillers);
    send_moves(horizon_offset);
    cycles(4);
    if (mv_tready !== 1'b0) bench_fail("the move list was not presented against a full queue");
    evict_newer_write(320, 39);
    u_transport.request_ready_percent = 100;
    quiesce(60000, "the filled move queue");
    check_counters();
    check_snapshot();

    // single-entry lists presented on consecutive cycles while the next segment opens and the last
    // one waits for its summary; each carries the waiting segment's stamp, which the eviction of one
    // of that segment's entries then makes the horizon, so every move is dropped and reported, and
    // the host resends each of these live records
    host_resends_on = 1;
    disable_engine();
    wait_summaries();
    enable_engine();
    for (int way = 0; way < 4; way++) u_host.send_page(page_in_set(330, 40 + way));
    for (int index = 0; index < 24; index++) u_host.send_page(page_in_set(340 + index, 50 + index));
    quiesce(8000);
    offsets.delete();
    for (int index = 0; index < 24; index++) offsets.push_back(offset_of_page(page_in_set(340 + index, 50 + index)));
    u_summary.ready_percent = 0;
    disable_engine();
    u_transport.request_ready_percent = 0;
    enable_engine();
    u_host.send_page(page_in_set(331, 60));
    foreach (offsets[index]) send_moves(offsets[index]);
    first_out = 0;
    last_list = 0;
    while (!u_move.idle() || first_out == 0) begin
      @(posedge clk);
      if (first_out == 0 && pri_tvalid) first_out = cycle;
      if (!u_move.idle()) last_list = cycle;
    end
    if (last_list <= first_out) bench_fail("the move lists ended before the new segment's first record left");
    quiesce_records(3000);
    u_summary.ready_percent = 100;
    wait_summaries();
    u_host.send_page(page_in_set(330, 44));
    quiesce_records(3000);
    u_transport.request_ready_percent = 100;
    quiesce(20000, "the moves stamped as the segment opened");

    // the host has resent every live record of a drop report, and each resend is re-appended
    quiesce(20000, "the resent moves");
    host_resends_on = 0;
    check_resends(24);
    check_counters();
  endtask

  // a write in the first hclk cycle after the fabric reset ends with ERROR and no effect, or takes
  // effect; the register is read back at once
  task automatic first_cycle_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit error;
    int waits;
    bus_transfer(1, address, value, 3'b010, unused, error, waits);
    if (!error) model_write(address, value);
    case (address)
      REG_START_OFFSET: reg_expect(address, model.reg_start);
      REG_IRQ_ENABLE: reg_expect(address, {29'h0, model.reg_irq_enable});
      default: bench_fail($sformatf("no read-back for a first-cycle write to %03h", address));
    endcase
  endtask

  // each reset alone in mid-traffic, both together, and after odd and even configuration writes
  task automatic test_resets();
    int count_before;
    int waited;
    watchdog_cycles = 60000;
    u_transport.round_trip_low = 200;
    u_transport.round_trip_high = 900;
    u_transport.continue_after_reset = 1;
    power_up();
    enable_engine();
    reg_write(REG_IRQ_ENABLE, 32'h7);

    // core reset with a return and completions in flight; the transport goes on after it
    queue_pages(10, 60, 600);
    wait_records(4);
    send_moves(model.records[0].offset, model.records[1].offset);
    waited = 0;
    while (!(u_transport.returning && u_transport.return_position > 40) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000) bench_fail("no compaction return in flight before the core reset");
    core_reset();
    page_waits_for_enable(page_in_set(70, 700));
    queue_pages(4, 71, 710);
    quiesce_records(4000);
    send_moves(offset_of_page(page_in_set(71, 710)));
    quiesce(4000, "the move after the core reset");
    if (offset_of_page(page_in_set(71, 710)) == model.records[1].offset) bench_fail("no move after the core reset");
    check_irq_state();
    check_counters();
    check_snapshot();

    // fabric reset in mid-traffic, after which the engine stops at a record boundary and drops nothing
    queue_pages(8, 80, 800);
    wait_records(model.records.size() + 3);
    fabric_reset(0.0, 1, 1);
    first_cycle_write(REG_START_OFFSET, {take_segment(), 8'h00});
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    cycles(400);
    count_before = model.records.size();
    cycles(400);
    if (model.records.size() != count_before) bench_fail("records still sent after the fabric reset cleared the enable");
    wait_summaries();
    check_counters();
    enable_engine();
    quiesce(6000, "the pages held by the fabric reset");

    // both resets together, at their minimum lengths
    queue_pages(6, 90, 900);
    wait_records(model.records.size() + 2);
    #(0.43 * clk_period);
    rst_n = 0;
    hresetn = 0;
    model.fabric_reset_assert();
    #(reset_minimum_ns(0) > reset_minimum_ns(1) ? reset_minimum_ns(0) : reset_minimum_ns(1));
    hresetn = 1;
    model.fabric_reset_release();
    core_reset_end();
    first_cycle_write(REG_IRQ_ENABLE, 32'h5);
    page_waits_for_enable(page_in_set(95, 950));
    quiesce(4000);
    check_counters();
    check_snapshot();

    // configuration written an odd or even number of times before each reset
    for (int writes = 1; writes <= 4; writes++) begin
      for (int write = 0; write < writes; write++) reg_write(REG_START_OFFSET, {take_segment(), 8'h00});
      if (writes % 2 == 0) reg_write(REG_CTRL, 32'h0);
      core_reset();
      page_waits_for_enable(page_in_set(100 + writes, 1000 + writes));
      quiesce(3000);
    end
    for (int writes = 1; writes <= 3; writes++) begin
      for (int write = 0; write < writes; write++) reg_write(REG_CTRL, write % 2 == 0 ? 32'h0 : 32'h1);
      fabric_reset();
      reg_expect(REG_CTRL, 32'h0);
      reg_expect(REG_START_OFFSET, 32'h0);
      wait_config_sync();
      enable_engine();
      u_host.send_page(page_in_set(110 + writes, 1100 + writes));
      quiesce(3000);
    end
    disable_engine();
    wait_summaries();
    check_counters();

    // reads and writes on each hclk edge around the end of a fabric reset, and a page that an enable
    // written in the tail must not release
    u_host.send_page(page_in_set(120, 1200));
    check_reset_tail();
    count_before = model.records.size();
    cycles(300);
    if (model.records.size() != count_before) bench_fail("a page was sent after an enable written in the reset tail");
    enable_engine();
    quiesce(3000);
    disable_engine();
    wait_summaries();
    check_counters();
  endtask

  // resets in each cycle of a configuration transfer and of a snapshot transfer
  task automatic test_reset_phases();
    real step;
    watchdog_cycles = 40000;
    u_transport.round_trip_low = 30;
    u_transport.round_trip_high = 30;
    power_up();
    step = 2.9 * clk_period;
    for (int phase = 0; phase < 12; phase++) begin
      reg_write(REG_START_OFFSET, {take_segment(), 8'h00});
      reg_write(REG_CTRL, 32'h1);
      #(phase * step);
      core_reset(0.0, 0);
      page_waits_for_enable(page_in_set(130 + phase, 1300 + phase));
      quiesce(2000);
      disable_engine();
      wait_summaries();
    end
    for (int phase = 0; phase < 12; phase++) begin
      reg_write(REG_START_OFFSET, {take_segment(), 8'h00});
      reg_write(REG_CTRL, phase % 2 == 0 ? 32'h1 : 32'h0);
      #(phase * step);
      fabric_reset(0.0, 0);
      reg_expect(REG_CTRL, 32'h0);
      wait_config_sync();
      u_host.send_page(page_in_set(150 + phase, 1500 + phase));
      cycles(100);
      enable_engine();
      quiesce(2000);
      disable_engine();
      wait_summaries();
    end
    for (int phase = 0; phase < 6; phase++) begin
      reg_write(REG_SNAPSHOT, 32'h1);
      #(phase * 2.0 * step);
      if (phase % 2 == 0) begin
        core_reset(0.0, 0);
        wait_core_ready();
      end else begin
        fabric_reset(0.0, 0);
      end
      wait_config_sync();
      check_snapshot();
    end
    check_counters();
  endtask

  // malformed pages, stale and out-of-order completions, bursts of errors
  task automatic test_errors();
    logic [31:0] first;
    int count_before;
    watchdog_cycles = 50000;
    u_transport.round_trip_low = 100;
    u_transport.round_trip_high = 100;
    power_up();
    enable_engine();

    // early TLAST, missing TLAST, and a page of exactly 128 beats
    u_host.send_page(page_in_set(1, 1), 5);
    u_host.send_page(page_in_set(2, 2), 1);
    u_host.send_page(page_in_set(3, 3), 127);
    u_host.send_page(page_in_set(4, 4), 200, 199);
    u_host.send_page(page_in_set(5, 5), 129, 128);
    u_host.send_page(page_in_set(6, 6), 128);
    quiesce(6000, "the malformed pages");
    send_moves(offset_of_page(page_in_set(1, 1)), offset_of_page(page_in_set(4, 4)));
    quiesce(3000);

    // stale completions with the tracker empty, on consecutive cycles on both outputs
    reg_write(REG_IRQ_ENABLE, 32'h7);
    for (int index = 0; index < 6; index++) begin
      u_transport.inject_primary.push_back(32'h0000_1000 + index);
      u_transport.inject_mirror.push_back(32'h7000_0000 + index);
    end
    cycles(30);

    // completions held, then out of order, repeated and outside the window
    u_transport.hold_completions = 1;
    count_before = model.records.size();
    queue_pages(6, 20, 200);
    wait_records(count_before + 6);
    cycles(140);
    first = model.inflight[0].offset;
    u_transport.inject_primary.push_back(model.inflight[1].offset);
    u_transport.inject_primary.push_back(model.inflight[2].offset);
    u_transport.inject_mirror.push_back(model.inflight[3].offset);
    u_transport.inject_mirror.push_back(first - 32'd40);
    u_transport.inject_primary.push_back(model.inflight[$].offset + 32'd500);

    // edges of the window, with the newest inside and its successor and the oldest's predecessor outside
    u_transport.inject_primary.push_back(model.inflight[$].offset);
    u_transport.inject_mirror.push_back(model.inflight[$].offset);
    u_transport.inject_primary.push_back(model.inflight[$].offset + 32'd1);
    u_transport.inject_mirror.push_back(model.inflight[$].offset + 32'd1);
    u_transport.inject_primary.push_back(first - 32'd1);
    u_transport.inject_mirror.push_back(first - 32'd1);
    cycles(20);
    // the oldest completed by hand on pri, then once more
    void'(u_transport.due_primary_offset.pop_front());
    void'(u_transport.due_primary_time.pop_front());
    u_transport.inject_primary.push_back(first);
    u_transport.inject_primary.push_back(first);
    cycles(20);
    u_transport.hold_completions = 0;
    quiesce(3000);
    check_irq_state();
    reg_write(REG_IRQ_STATUS, 32'h1);
    check_irq_state();

    // a burst of acknowledgements, one a cycle, still counted one by one
    u_transport.hold_completions = 1;
    count_before = model.records.size();
    queue_pages(40, 40, 400);
    wait_records(count_before + 40, 8000);
    cycles(200);
    u_transport.hold_completions = 0;
    quiesce(3000);
    check_counters();
    check_snapshot();
    reg_write(REG_IRQ_ENABLE, 32'h0);
    check_irq_state();
    disable_engine();
    wait_summaries();
    check_counters();
  endtask

  // every register through AHB-Lite
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] second;
    bit error;
    bit second_error;
    int waits;
    logic [11:0] addresses[$];
    watchdog_cycles = 40000;
    u_transport.round_trip_low = 60;
    u_transport.round_trip_high = 60;
    power_up();

    // defaults
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_START_OFFSET, 32'h0);
    reg_expect(REG_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_SNAPSHOT, 32'h0);
    addresses = '{REG_SNAP_READ_CHECKS, REG_SNAP_STALE_COMPLETIONS, REG_SNAP_PROTOCOL_ERRORS, REG_SNAP_STALE_RETURNS,
                  REG_SNAP_CRC_ERRORS, REG_SNAP_HEADER_ERRORS, REG_SNAP_NEXT_OFFSET, REG_SNAP_OLDEST_UNACKED,
                  REG_SNAP_OCCUPANCY};
    for (int index = 0; index < SLOW_COUNTERS; index++) begin
      addresses.push_back(counter_low_address(index));
      addresses.push_back(counter_high_address(index));
    end
    for (logic [11:0] address = REG_RETIRED_FIRST; address <= REG_RETIRED_LAST; address += 12'h4) begin
      addresses.push_back(address);
    end
    foreach (addresses[index]) reg_expect(addresses[index], 32'h0);

    // read-write fields, and the bits that read zero
    reg_write(REG_START_OFFSET, 32'h1234_56FF);
    reg_expect(REG_START_OFFSET, 32'h1234_5600);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h7);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_STATUS, 32'h0);

    // writes to read-only and unmapped addresses, and writes of other sizes, are ignored
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    foreach (addresses[index]) reg_write(addresses[index], 32'h5A5A_5A5A);
    reg_expect(REG_ID, ID_VALUE);
    foreach (addresses[index]) reg_expect(addresses[index], 32'h0);
    addresses = '{12'h01C, 12'h038, 12'h03C, 12'h064, 12'h0FC, 12'h130, 12'h13C, 12'h800, 12'hFFC};
    foreach (addresses[index]) begin
      reg_write(addresses[index], 32'hFFFF_FFFF);
      reg_expect(addresses[index], 32'h0);
    end
    bus_transfer(1, REG_CTRL, 32'h1, 3'b000, value, error, waits);
    if (error) bench_fail("byte write ended with ERROR");
    bus_transfer(1, REG_START_OFFSET, 32'hFFFF_FF00, 3'b001, value, error, waits);
    if (error) bench_fail("halfword write ended with ERROR");
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_START_OFFSET, 32'h1234_5600);

    // back to back, with the read in the write's data phase
    u_ahb.transfer_pair(1, REG_START_OFFSET, 32'h0000_7700, 0, REG_START_OFFSET, 32'h0, value, error, second,
                        second_error);
    model_write(REG_START_OFFSET, 32'h0000_7700);
    if (error || second_error || second !== 32'h0000_7700) begin
      bench_fail($sformatf("read after a back-to-back write gives %08h, expected 00007700", second));
    end
    bus_transfer(0, REG_ID, 32'h0, 3'b000, value, error, waits);
    if (error || value !== 32'h0) bench_fail($sformatf("byte read of ID gives %08h, expected 0 with OKAY", value));
    u_ahb.transfer_pair(0, REG_ID, 32'h0, 1, REG_IRQ_ENABLE, 32'h3, value, error, second, second_error);
    model_write(REG_IRQ_ENABLE, 32'h3);
    if (value !== ID_VALUE) bench_fail("ID read back to back with a write is wrong");
    reg_expect(REG_IRQ_ENABLE, 32'h3);

    // behind a transfer to another slave that waits
    u_ahb.transfer_behind_other(3, 1, REG_START_OFFSET, 32'h0000_8800, value, error);
    if (error) bench_fail("write behind another slave ended with ERROR");
    model_write(REG_START_OFFSET, 32'h0000_8800);
    u_ahb.transfer_behind_other(2, 0, REG_START_OFFSET, 32'h0, value, error);
    if (value !== 32'h0000_8800) bench_fail($sformatf("read behind another slave gives %08h", value));
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // core state refuses access during the core reset and the sweep; the rest answers
    // a second SNAPSHOT write while the first is busy completes and is ignored
    u_ahb.transfer_pair(1, REG_SNAPSHOT, 32'h1, 1, REG_SNAPSHOT, 32'h1, value, error, second, second_error);
    if (error || second_error) bench_fail("SNAPSHOT written while busy ended with ERROR");
    take_snapshot();

    core_reset_begin();
    cycles(20);
    reg_settles(REG_STATUS, 32'h1, 32'h1);
    reg_read(REG_SNAP_READ_CHECKS, value, 1);
    reg_read(REG_SNAP_OCCUPANCY, value, 1);
    reg_write(REG_SNAPSHOT, 32'h1, 1);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_START_OFFSET, 32'h0000_8800);
    cycles(100);
    core_reset_end();
    cycles(24);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    reg_read(REG_SNAP_NEXT_OFFSET, value, 1);
    reg_write(REG_SNAPSHOT, 32'h1, 1);
    wait_core_ready();
    reg_settles(REG_STATUS, 32'h2, 32'h7);
    check_snapshot();

    // counters and interrupts from traffic
    enable_engine();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    u_transport.hold_completions = 1;
    queue_pages(4, 10, 100);
    wait_records(model.records.size() + 4);
    cycles(140);
    u_transport.inject_primary.push_back(model.inflight[1].offset);
    cycles(20);
    u_transport.hold_completions = 0;
    quiesce(3000);
    check_irq_state();
    reg_write(REG_IRQ_ENABLE, 32'h6);
    check_irq_state();
    reg_write(REG_IRQ_STATUS, 32'h1);
    check_irq_state();
    reg_write(REG_IRQ_ENABLE, 32'h7);
    u_transport.corrupt_next.push_back(1);
    u_transport.corrupt_next.push_back(2);
    send_moves(offset_of_page(page_in_set(10, 100)), offset_of_page(page_in_set(11, 101)));
    quiesce(3000);
    check_irq_state();
    reg_write(REG_IRQ_STATUS, 32'h2);
    check_irq_state();
    reg_write(REG_IRQ_STATUS, 32'h4);
    check_irq_state();
    send_moves(offset_of_page(page_in_set(12, 102)), offset_of_page(page_in_set(10, 100)));
    u_host.send_page(page_in_set(13, 103));
    quiesce(3000);
    u_host.send_page(page_in_set(13, 103));
    quiesce(3000);
    send_moves(offset_of_page(page_in_set(12, 102)));
    quiesce(3000);
    check_counters();
    check_snapshot();
    disable_engine();
    wait_summaries();
    check_counters();
    check_snapshot();

    // 64-bit counters with the shared high-word shadow; the first map's counter words and the
    // counters' addresses with one more high address bit read 0
    check_counter_shadow();
    for (logic [11:0] address = REG_RETIRED_FIRST; address <= REG_RETIRED_LAST; address += 12'h4) begin
      reg_expect(address, 32'h0);
    end
    addresses = '{12'h180, 12'h300, 12'h500, 12'h900, 12'h1A0, 12'h320, 12'h520, 12'h920, 12'h140, 12'h160};
    foreach (addresses[index]) reg_expect(addresses[index], 32'h0);
    check_counters();

    // a fabric reset returns every register to its default, the shadow too
    fabric_reset();
    reg_expect(counter_high_address(2), 32'h0);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_START_OFFSET, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    addresses = '{REG_SNAP_READ_CHECKS};
    for (int index = 0; index < SLOW_COUNTERS; index++) begin
      addresses.push_back(counter_low_address(index));
      addresses.push_back(counter_high_address(index));
    end
    foreach (addresses[index]) reg_expect(addresses[index], 32'h0);
    model.appended.confirm(0);
    model.moved_count.confirm(0);
    model.drops_overtaken.confirm(0);
    model.drops_horizon.confirm(0);
    model.acknowledged.confirm(0);
    model.delivered.confirm(0);
    wait_config_sync();
    check_snapshot();
  endtask

  // random backpressure on every output, and a page rewritten while in flight
  task automatic test_backpressure();
    logic [35:0] pages[$];
    logic [31:0] moves[$];
    int count_before;
    watchdog_cycles = 60000;
    u_transport.round_trip_low = 50;
    u_transport.round_trip_high = 400;
    u_transport.primary_ready_percent = 70;
    u_transport.mirror_ready_percent = 55;
    u_transport.request_ready_percent = 50;
    u_transport.return_valid_percent = 70;
    u_summary.ready_percent = 50;
    u_read_check.response_ready_percent = 60;
    u_host.valid_percent = 85;
    u_move.valid_percent = 60;
    power_up();
    enable_engine();
    for (int index = 0; index < 10; index++) pages.push_back(page_in_set(60 + index, 6000 + index));
    u_read_check.pool = pages;
    u_read_check.pool.push_back(page_in_set(99, 9999));
    u_read_check.continuous = 1;
    for (int round = 0; round < 3; round++) begin
      count_before = model.records.size();
      for (int index = 0; index < 10; index++) begin
        u_host.send_page(pages[index]);
        if (index == 3) begin
          u_host.send_page(pages[index]);
          u_host.send_page(pages[index]);
        end
      end
      wait_records(count_before + 6, 6000);
      moves.delete();
      moves.push_back(model.records[count_before + 1].offset);
      moves.push_back(model.records[count_before + 3].offset);
      moves.push_back(model.records[count_before].offset);
      u_move.send_list(moves);
      cycles(3000);
      u_read_check.continuous = 0;
      quiesce(12000, "a round of backpressure");
      disable_engine();
      cycles(100);
      enable_engine();
      u_read_check.continuous = 1;
    end
    u_read_check.continuous = 0;
    disable_engine();
    wait_summaries(20000);
    check_counters();
    check_snapshot();
  endtask

  // a set that overflows, the early close, retries after the delivery, and a segment of 256 records
  task automatic test_overflow();
    int count_before;
    watchdog_cycles = 90000;
    u_transport.round_trip_low = 100;
    u_transport.round_trip_high = 100;
    power_up();
    enable_engine();
    u_summary.ready_percent = 0;

    // four ways, then seven overflow entries, one of them rewritten, then the eighth
    for (int tag = 1; tag <= 11; tag++) u_host.send_page(page_in_set(20, tag));
    u_host.send_page(page_in_set(21, 50));
    u_host.send_page(page_in_set(20, 7));
    u_host.send_page(page_in_set(20, 12));
    u_host.send_page(page_in_set(21, 99));
    wait_records(14, 6000);
    cycles(600);
    if (model.records.size() != 14) bench_fail("a record was sent while the overflow list was full");
    for (int tag = 1; tag <= 12; tag++) u_read_check.check_page(page_in_set(20, tag));
    u_read_check.check_page(page_in_set(21, 50));
    cycles(40);
    take_snapshot();
    reg_expect(REG_SNAP_OCCUPANCY, 32'h0000_0800);

    // the delivery frees the list while read checks of its pages run every cycle
    for (int tag = 1; tag <= 12; tag++) u_read_check.pool.push_back(page_in_set(20, tag));
    u_read_check.pool.push_back(page_in_set(21, 50));
    u_read_check.continuous = 1;
    cycles(10);
    u_summary.ready_percent = 100;
    wait_records(15, 6000);
    cycles(300);
    u_read_check.continuous = 0;
    quiesce(4000);
    for (int tag = 1; tag <= 12; tag++) u_read_check.check_page(page_in_set(20, tag));
    u_read_check.check_page(page_in_set(21, 50));
    u_read_check.check_page(page_in_set(21, 99));
    cycles(40);
    check_snapshot();
    send_moves(offset_of_page(page_in_set(20, 12)));
    quiesce(3000);
    disable_engine();
    wait_summaries();

    // both summary buffers held, so that a third segment waits for a delivery; a set filled in
    // the older held segment sends the next segment's page of that set to the overflow list
    u_summary.ready_percent = 0;
    enable_engine();
    for (int tag = 1; tag <= 4; tag++) u_host.send_page(page_in_set(230, tag));
    quiesce_records(3000);
    disable_engine();
    enable_engine();
    u_host.send_page(page_in_set(230, 5));
    u_host.send_page(page_in_set(230, 6));
    quiesce_records(3000);
    for (int tag = 1; tag <= 6; tag++) u_read_check.check_page(page_in_set(230, tag));
    cycles(40);
    disable_engine();
    enable_engine();
    count_before = model.records.size();
    u_host.send_page(page_in_set(224, 2240));
    cycles(600);
    if (model.records.size() != count_before) bench_fail("a third segment opened while both summary buffers were held");
    u_summary.ready_percent = 100;
    quiesce(3000);
    disable_engine();
    wait_summaries();

    // offsets and segments that wrap
    enable_engine(32'h00FF_FFFF);
    u_transport.hold_completions = 1;
    queue_pages(3, 200, 2000);
    wait_records(model.records.size() + 3);
    disable_engine();
    enable_engine(0);
    queue_pages(3, 210, 2100);
    wait_records(model.records.size() + 3);
    cycles(200);
    u_transport.inject_mirror.push_back(model.inflight[1].offset);
    u_transport.inject_primary.push_back(32'h7FFF_0000);
    cycles(20);
    u_transport.hold_completions = 0;
    quiesce(3000);
    disable_engine();
    wait_summaries();
    check_snapshot();

    // a whole segment closes after slot 255
    enable_engine();
    u_transport.round_trip_low = 30;
    u_transport.round_trip_high = 30;
    queue_pages(260, 256, 3000);
    quiesce(40000, "the full segment");
    disable_engine();
    wait_summaries();
    check_counters();
    check_snapshot();
  endtask

  // preload of the six 64-bit counters through the backdoor top, at rest
  task automatic preload_counters(logic [63:0] values[SLOW_COUNTERS]);
    for (int index = 0; index < SLOW_COUNTERS; index++) preload_values[index] = values[index];
    preload_requested++;
    wait (preload_completed == preload_requested);
    for (int index = 0; index < SLOW_COUNTERS; index++) model.slow_counters[index].confirm(values[index]);
  endtask

  // every 64-bit counter carried across bit 32 by real events, read low word then high word
  // Counter k is preloaded to (k + 1) x 2^32 less a few events, so that after the carry each high
  // word differs and the shared shadow shows which counter's low word was read last.
  task automatic test_counter_carry();
    logic [35:0] horizon_page;
    logic [31:0] horizon_offset;
    logic [31:0] old_offsets[$];
    logic [31:0] value;
    logic [63:0] values[SLOW_COUNTERS];
    int below[SLOW_COUNTERS];
    watchdog_cycles = 60000;
    u_transport.round_trip_low = 60;
    u_transport.round_trip_high = 60;
    power_up();
    if (!preload_served) begin
      bench_fail("test counter_carry needs the backdoor top lovat_rwl_backdoor_tb, which this build lacks");
      return;
    end

    // appended, moved, overtaken, horizon, acknowledged, delivered
    below = '{3, 2, 2, 1, 3, 1};
    check_counters();
    for (int index = 0; index < SLOW_COUNTERS; index++) begin
      values[index] = (64'(index + 1) << 32) - 64'(below[index]);
    end
    preload_counters(values);
    check_counters();
    check_counter_shadow();

    // a delivery between the low-word and the high-word read of SEGMENTS_DELIVERED: the pair keeps
    // the value of the low-word read
    reg_read(counter_low_address(5), value);
    enable_engine();
    u_host.send_page(page_in_set(50, 500));
    quiesce(3000);
    disable_engine();
    wait_summaries();
    cycles(60);
    do_check_high(counter_high_address(5));

    // records, moves, drops and deliveries carry the others
    queue_pages(3, 60, 600);
    enable_engine();
    quiesce(4000);
    for (int index = 0; index < 2; index++) old_offsets.push_back(offset_of_page(page_in_set(60 + index, 600 + index)));
    send_moves(old_offsets[0], old_offsets[1]);
    quiesce(3000);
    send_moves(old_offsets[0], old_offsets[1]);
    quiesce(3000);
    disable_engine();
    wait_summaries();

    // a horizon drop, as in test=compaction
    fill_set_and_deliver(300, 10, horizon_page, horizon_offset);
    enable_engine();
    u_transport.request_ready_percent = 0;
    u_host.send_page(horizon_page);
    quiesce(3000);
    send_moves(horizon_offset);
    while (!crq_valid) @(posedge clk);
    evict_newer_write(300, 19);
    u_transport.request_ready_percent = 100;
    quiesce(3000);
    disable_engine();
    wait_summaries();

    check_counters();
    for (int index = 0; index < SLOW_COUNTERS; index++) begin
      $display("counter_carry: %s %016h", model.slow_counters[index].name, model.slow_counters[index].low);
      if (model.slow_counters[index].low[63:32] != index + 1) begin
        bench_fail($sformatf("%s did not carry into its high word", model.slow_counters[index].name));
      end
    end
    check_counter_shadow();
  endtask
