  // counterexample cases of the protocol models
  // The models' small segments are closed here by a disable, an early close, instead of by 256
  // records; deliveries and evictions then come in the same order at a small part of the run time.

  realtime delivery_time;
  realtime first_beat_time;
  realtime completion_time;

  // events seen half a cycle before the edge that samples them, or -1 after 400 cycles
  task automatic watch_delivery();
    delivery_time = -1.0;
    for (int count = 0; count < 400 && delivery_time < 0.0; count++) begin
      @(negedge clk);
      if (sum_tvalid && sum_tready && sum_tlast) delivery_time = $realtime;
    end
  endtask

  task automatic watch_first_beat(logic [35:0] page);
    first_beat_time = -1.0;
    for (int count = 0; count < 400 && first_beat_time < 0.0; count++) begin
      @(negedge clk);
      if (host_tvalid && host_tready && host_tdata[63:32] == 32'h5041_4745 && host_tuser == page) begin
        first_beat_time = $realtime;
      end
    end
  endtask

  task automatic watch_mirror_completion(logic [31:0] offset);
    completion_time = -1.0;
    for (int count = 0; count < 400 && completion_time < 0.0; count++) begin
      @(negedge clk);
      if (cpl_mir_valid && cpl_mir_offset == offset) completion_time = $realtime;
    end
  endtask

  // the second event falls on the given number of clk edges after the first
  task automatic check_placement(string what, realtime first, realtime second, int expected);
    int measured;
    measured = int'((second - first) / clk_period);
    if (first < 0.0 || second < 0.0 || measured != expected) begin
      bench_fail($sformatf("%s placed %0d cycles apart, intended %0d", what, measured, expected));
    end
  endtask

  // every beat of the next summary but its last is taken, and the last waits
  task automatic take_summary_beats(int count);
    u_summary.accept_budget = count;
    while (u_summary.accept_budget > 0) @(posedge clk);
    cycles(4);
    if (!(sum_tvalid && sum_tlast)) bench_fail("the last beat of the summary is not waiting");
  endtask

  // the held summary's last beat taken at negedge 0 and the page's first beat at negedge offset
  task automatic deliver_and_send(logic [35:0] page, int offset);
    fork
      watch_delivery();
      watch_first_beat(page);
      begin
        @(negedge clk);
        if (offset >= 0) begin
          u_summary.accept_budget = 1;
          repeat (offset) @(negedge clk);
          u_host.send_page(page);
        end else begin
          u_host.send_page(page);
          repeat (-offset) @(negedge clk);
          u_summary.accept_budget = 1;
        end
      end
    join
    check_placement("summary delivery and first page beat", delivery_time, first_beat_time, offset);
  endtask

  task automatic release_summaries();
    u_summary.accept_budget = -1;
    disable_engine();
    wait_summaries();
    quiesce(4000, "a model case");
  endtask

  // M1: a list's stamp is its first beat's; its second entry, accepted after the delivery of the
  // segment that its stamp names and the eviction of a newer write, is dropped by the horizon
  // M2: the same with a one-beat list whose return waits until after the eviction
  task automatic case_stamp_before_eviction(bit held_return, int set, int tag);
    logic [35:0] page_a;
    logic [35:0] page_b;
    logic [31:0] offset_a1;
    logic [31:0] offset_b;
    int drops_before;
    page_a = page_in_set(set, tag);
    page_b = page_in_set(set + 1, tag);

    enable_engine();
    u_host.send_page(page_a);
    u_host.send_page(page_a);
    u_host.send_page(page_b);
    quiesce_records(3000);
    offset_a1 = offset_of_page(page_a);
    offset_b = offset_of_page(page_b);
    disable_engine();
    wait_summaries();

    enable_engine();
    u_host.send_page(page_a);
    for (int way = 1; way < 4; way++) u_host.send_page(page_in_set(set, tag + way));
    quiesce_records(3000);
    u_summary.accept_budget = 0;
    disable_engine();
    check_counters();
    drops_before = model.drops_horizon.low;

    if (held_return) begin
      u_transport.return_valid_percent = 0;
      send_moves(offset_a1);
      while (!u_move.idle()) @(posedge clk);
      cycles(40);
    end else begin
      u_move.present_limit = u_move.presented + 1;
      send_moves(offset_b, offset_a1);
      while (u_move.entries_sent < u_move.present_limit) @(posedge clk);
      cycles(20);
    end
    u_summary.accept_budget = -1;
    wait_summaries();

    enable_engine();
    u_host.send_page(page_in_set(set, tag + 4));
    quiesce_records(3000);
    u_move.present_limit = -1;
    u_transport.return_valid_percent = 100;
    quiesce(6000, "the moves of case M1 or M2");
    u_read_check.check_page(page_a);
    cycles(20);
    check_counters();
    if (model.drops_horizon.low < drops_before + 1) bench_fail("the move of the overtaken entry was not dropped by the horizon");
    release_summaries();
  endtask

  // M3: a page in the overflow list written again around the delivery that starts its retry
  task automatic case_overflow_rewrite(int offset, int set);
    logic [35:0] page;
    page = page_in_set(set, 60);
    u_summary.accept_budget = 0;
    enable_engine();
    for (int way = 0; way < 4; way++) u_host.send_page(page_in_set(set, 61 + way));
    quiesce_records(3000);
    disable_engine();
    enable_engine();
    u_host.send_page(page);
    quiesce_records(3000);
    take_summary_beats(4);
    check_snapshot();
    u_read_check.pool.delete();
    u_read_check.pool.push_back(page);
    u_read_check.continuous = 1;
    deliver_and_send(page, offset);
    quiesce_records(3000);
    cycles(40);
    u_read_check.continuous = 0;
    cycles(20);
    u_read_check.check_page(page);
    cycles(20);
    check_snapshot();
    release_summaries();
  endtask

  // M4: completions of a record from before a core reset, sent after the restart in the next segment
  task automatic case_stale_after_restart();
    logic [23:0] segment;
    logic [31:0] old_offset;
    logic [35:0] page;
    segment = take_segment();
    enable_engine(segment);
    reg_write(REG_IRQ_ENABLE, 32'h7);
    u_transport.hold_completions = 1;
    u_host.send_page(page_in_set(30, 1));
    quiesce_records_sent();
    old_offset = offset_of_page(page_in_set(30, 1));
    core_reset();
    wait_core_ready();
    if (take_segment() != segment + 24'd1) bench_fail("bench: the segment after the reset is not the next one");
    enable_engine(segment + 24'd1);
    page = page_in_set(31, 2);
    u_host.send_page(page);
    quiesce_records_sent();
    u_transport.inject_primary.push_back(old_offset);
    u_transport.inject_mirror.push_back(old_offset);
    cycles(20);
    u_read_check.check_page(page);
    cycles(20);
    check_snapshot();
    check_irq_state();
    if (model.inflight.size() != 1) bench_fail("the record after the reset did not stay pending");
    u_transport.hold_completions = 0;
    quiesce(3000, "case M4");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    release_summaries();
  endtask

  // records sent with their completions held
  task automatic quiesce_records_sent();
    int waited;
    waited = 0;
    while (!(u_host.idle() && model.host_pending.size() == 0 && !pri_tvalid && !mir_tvalid) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    cycles(20);
  endtask

  // P1: a rewritten page checked on every cycle while its older record frees around the newer one's
  // allocation edge W, 6 cycles after the first beat, as a second completion sampled at C frees at C+2
  // From W on the newer record is the page's latest and before the free the older one is pending, so
  // once the free is at W or later no state has the older record logged.
  task automatic case_free_on_allocation(int offset, int set);
    logic [35:0] page;
    logic [31:0] older;
    int wrong;
    page = page_in_set(set, 90);
    u_transport.hold_completions = 1;
    u_host.send_page(page);
    quiesce_records_sent();
    older = offset_of_page(page);
    void'(u_transport.due_primary_offset.pop_front());
    void'(u_transport.due_primary_time.pop_front());
    void'(u_transport.due_mirror_offset.pop_front());
    void'(u_transport.due_mirror_time.pop_front());
    u_transport.inject_primary.push_back(older);
    cycles(10);
    u_read_check.pool.delete();
    u_read_check.pool.push_back(page);
    u_read_check.continuous = 1;
    wrong = 0;
    fork
      watch_first_beat(page);
      watch_mirror_completion(older);
      begin
        @(negedge clk);
        if (offset >= 0) begin
          u_host.send_page(page);
          repeat (offset) @(negedge clk);
          u_transport.inject_mirror.push_back(older);
        end else begin
          u_transport.inject_mirror.push_back(older);
          repeat (-offset) @(negedge clk);
          u_host.send_page(page);
        end
      end
      repeat (60) begin
        @(posedge clk);
        if (rc_rsp_valid && rc_rsp_ready && rc_rsp_status == STATUS_LOGGED && rc_rsp_offset == older) wrong++;
      end
    join
    check_placement("first page beat and last completion of the older record", first_beat_time, completion_time,
                    offset);
    if (model.verbose) $display("case P1: completion %0d cycles after the first beat, %0d answers logged %08h", offset,
                                wrong, older);
    if (offset >= 4 && wrong > 0) begin
      bench_fail($sformatf("%0d read checks answered logged %08h, freed %0d cycles after the newer record's allocation",
                           wrong, older, offset - 4));
    end
    quiesce_records_sent();
    u_read_check.continuous = 0;
    u_transport.hold_completions = 0;
    quiesce(3000, "case P1");
  endtask

  // an index set filled in an open segment and a fifth page of it in the overflow list; the segment
  // closes and every beat of its summary but the last is taken
  task automatic fill_set_with_overflow(int set, int tag, output logic [35:0] page);
    page = page_in_set(set, tag + 4);
    u_summary.accept_budget = 0;
    enable_engine();
    for (int way = 0; way < 4; way++) u_host.send_page(page_in_set(set, tag + way));
    u_host.send_page(page);
    quiesce_records(3000);
    disable_engine();
    take_summary_beats(5);
    check_snapshot();
  endtask

  // P2: the retry into one half of an index word while an offset assignment inserts into the other
  task automatic case_word_halves(int offset, int word);
    logic [35:0] overflow_page;
    logic [35:0] page;
    fill_set_with_overflow(2 * word + 1, 100, overflow_page);
    enable_engine();
    page = page_in_set(2 * word, 110);
    deliver_and_send(page, offset);
    quiesce_records(3000);
    cycles(60);
    u_read_check.check_page(overflow_page);
    u_read_check.check_page(page);
    cycles(20);
    check_snapshot();
    release_summaries();
  endtask

  // P3: read checks of the overflow page on every cycle while its retry moves it into the index
  task automatic case_retry_read_checks(int word);
    logic [35:0] page;
    logic [31:0] offset;
    int answers;
    int wrong;
    fill_set_with_overflow(2 * word + 1, 120, page);
    offset = offset_of_page(page);
    u_read_check.pool.delete();
    u_read_check.pool.push_back(page);
    u_read_check.continuous = 1;
    answers = 0;
    wrong = 0;
    fork
      begin
        cycles(10);
        u_summary.accept_budget = 1;
      end
      repeat (120) begin
        @(posedge clk);
        if (rc_rsp_valid && rc_rsp_ready) begin
          answers++;
          if (rc_rsp_status !== STATUS_LOGGED || rc_rsp_offset !== offset) wrong++;
        end
      end
    join
    u_read_check.continuous = 0;
    cycles(20);
    if (answers < 60 || wrong > 0) begin
      bench_fail($sformatf("%0d of %0d read checks around the retry differ from logged %08h", wrong, answers, offset));
    end
    check_snapshot();
    release_summaries();
  endtask

  // P4: the overflow page written again with its key edge near the edge after its retry's index write
  task automatic case_rewrite_after_retry(int offset, int word);
    logic [35:0] page;
    fill_set_with_overflow(2 * word + 1, 130, page);
    enable_engine();
    deliver_and_send(page, offset);
    quiesce_records(3000);
    cycles(60);
    u_read_check.check_page(page);
    cycles(20);
    check_snapshot();
    if (model.overflow.size() != 0) bench_fail("bench: an overflow entry is left after case P4");
    release_summaries();
  endtask

  task automatic test_model_cases();
    watchdog_cycles = 300000;
    u_transport.round_trip_low = 30;
    u_transport.round_trip_high = 30;
    power_up();

    case_stamp_before_eviction(0, 400, 10);
    case_stamp_before_eviction(1, 402, 20);
    for (int offset = -10; offset <= 10; offset++) case_overflow_rewrite(offset, 410 + offset + 10);
    case_stale_after_restart();
    enable_engine();
    for (int offset = -6; offset <= 14; offset++) case_free_on_allocation(offset, 2 * (offset + 6));
    disable_engine();
    wait_summaries();
    for (int offset = -10; offset <= 10; offset++) case_word_halves(offset, 100 + offset + 10);
    case_retry_read_checks(130);
    for (int offset = -6; offset <= 14; offset++) case_rewrite_after_retry(offset, 140 + offset + 6);
    check_counters();
    check_snapshot();
  endtask
