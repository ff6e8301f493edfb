  // common steps

  longint watchdog_cycles = 200000;
  real    idle_start_ns = 0;
  real    idle_end_ns = 0;
  real    full_start_ns = 0;
  real    full_end_ns = 0;
  int     bench_errors = 0;
  logic [23:0] next_segment = 24'h000100;

  function automatic void bench_fail(string text);
    bench_errors++;
    if (bench_errors <= 40) $display("BENCH FAIL: cycle %0d (%0t): %s", cycle, $time, text);
  endfunction

  function automatic int total_errors();
    return bench_errors + monitor_errors + model.errors + u_ahb.protocol_errors;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic real reset_minimum_ns(bit core);
    if (core) return 4.0 * clk_period + 3.0 * hclk_period;
    return 4.0 * hclk_period + 3.0 * clk_period;
  endfunction

  // a fresh segment for each enable, never one that a record has used
  function automatic logic [23:0] take_segment();
    logic [23:0] segment;
    segment = next_segment;
    next_segment = next_segment + 24'd1;
    return segment;
  endfunction

  // register accesses go through one process, so that each call stays small
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
  } bus_request_t;

  bus_request_t bus_requests[$];
  int           bus_issued = 0;
  int           bus_done = 0;
  logic [31:0]  bus_read_data = '0;
  bit           bus_error = 0;
  int           bus_waits = 0;

  initial begin
    bus_request_t request;
    forever begin
      wait (bus_requests.size() > 0);
      request = bus_requests.pop_front();
      u_ahb.transfer(request.write, request.address, request.data, request.size, bus_read_data, bus_error,
                     bus_waits);
      bus_done++;
    end
  end

  task automatic bus_transfer(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size,
                              output logic [31:0] read_data, output bit error, output int waits);
    int ticket;
    bus_request_t request;
    bus_issued++;
    ticket = bus_issued;
    request.write = write;
    request.address = address;
    request.data = data;
    request.size = size;
    bus_requests.push_back(request);
    wait (bus_done >= ticket);
    read_data = bus_read_data;
    error = bus_error;
    waits = bus_waits;
  endtask

  // register access, with the model told of every write that takes effect
  task automatic reg_write(logic [11:0] address, logic [31:0] value, bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    int waits;
    bus_transfer(1, address, value, 3'b010, unused, error, waits);
    if (error !== expect_error) begin
      bench_fail($sformatf("write of %08h to %03h ended with %s", value, address, error ? "ERROR" : "OKAY"));
    end
    if (!error && !expect_error && waits != 0) bench_fail($sformatf("write to %03h took %0d wait states", address, waits));
    if (!error) model_write(address, value);
  endtask

  function automatic void model_write(logic [11:0] address, logic [31:0] value);
    case (address)
      REG_CTRL: model.write_ctrl(value);
      REG_START_OFFSET: model.write_start(value);
      REG_IRQ_STATUS: model.write_irq_status(value);
      REG_IRQ_ENABLE: model.write_irq_enable(value);
      default: ;
    endcase
  endfunction

  task automatic reg_read(logic [11:0] address, output logic [31:0] value, input bit expect_error = 0);
    bit error;
    int waits;
    bus_transfer(0, address, 32'h0, 3'b010, value, error, waits);
    if (error !== expect_error) begin
      bench_fail($sformatf("read of %03h ended with %s", address, error ? "ERROR" : "OKAY"));
    end
    if (!error && !expect_error && waits != 0) bench_fail($sformatf("read of %03h took %0d wait states", address, waits));
    if (!error) model_read(address, value);
  endtask

  function automatic void model_read(logic [11:0] address, logic [31:0] value);
    for (int index = 0; index < SLOW_COUNTERS; index++) begin
      if (address == counter_low_address(index)) model.counter_low_read(index, value);
    end
  endfunction

  task automatic do_reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      bench_fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
    end
  endtask

  // a register that follows the core after a crossing, polled until it holds the value
  task automatic do_reg_settles(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, int polls = 60);
    logic [31:0] value;
    for (int poll = 0; poll < polls; poll++) begin
      reg_read(address, value);
      if ((value & mask) === (expected & mask)) return;
    end
    bench_fail($sformatf("register %03h stays at %08h, expected %08h (mask %08h)", address, value, expected, mask));
  endtask

  // a 64-bit counter of the fabric domain reaches the model's count, or rests within its range;
  // its low word is polled and its high word read last
  task automatic counter_settles(int index, int polls = 40);
    counter_item counter;
    logic [31:0] value;
    longint count;
    counter = model.slow_counters[index];
    for (int poll = 0; poll < polls; poll++) begin
      reg_read(counter_low_address(index), value);
      count = model.counter_value(counter, value);
      if (count >= counter.high) break;
    end
    if (count < counter.low || count > counter.high) begin
      bench_fail($sformatf("%s reads %0d, expected %0d to %0d", counter.name, count, counter.low, counter.high));
    end
    do_check_high(counter_high_address(index));
    counter.confirm(count);
  endtask

  // any high word returns the shadow that the last low-word read latched
  task automatic do_check_high(logic [11:0] address);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== model.counter_shadow) begin
      bench_fail($sformatf("high word %03h reads %08h, expected the latched %08h", address, value,
                           model.counter_shadow));
    end
  endtask

  task automatic do_check_counters();
    for (int index = 0; index < SLOW_COUNTERS; index++) counter_settles(index);
  endtask

  // counters at rest: a high word read after another counter's low word returns that counter's high
  // Every high word is still zero in a run of this length, so these reads check the decode and that
  // no low word leaks into the shadow. A carry across bit 32 is not reached.
  task automatic do_check_counter_shadow();
    logic [31:0] value;
    int other;
    for (int index = 0; index < SLOW_COUNTERS; index++) begin
      other = (index + 1) % SLOW_COUNTERS;
      do_reg_expect(counter_low_address(index), model.slow_counters[index].low[31:0]);
      do_check_high(counter_high_address(other));
      do_check_high(counter_high_address(index));
      reg_read(counter_low_address(other), value);
      do_check_high(counter_high_address(index));
    end
  endtask

  // snapshot of the core state, compared with the model at rest
  task automatic take_snapshot();
    logic [31:0] value;
    reg_write(REG_SNAPSHOT, 32'h1);
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(REG_SNAPSHOT, value);
      if (value[0] == 1'b0) return;
    end
    bench_fail("snapshot stays busy");
  endtask

  task automatic snapshot_counter(logic [11:0] address, counter_item counter);
    logic [31:0] value;
    reg_read(address, value);
    if (value < counter.low || value > counter.high) begin
      bench_fail($sformatf("%s reads %0d, expected %0d to %0d", counter.name, value, counter.low, counter.high));
    end
    counter.confirm(value);
  endtask

  task automatic do_check_snapshot();
    logic [31:0] occupancy;
    take_snapshot();
    snapshot_counter(REG_SNAP_READ_CHECKS, model.fast_read_checks);
    snapshot_counter(REG_SNAP_STALE_COMPLETIONS, model.fast_stale_completions);
    snapshot_counter(REG_SNAP_PROTOCOL_ERRORS, model.fast_protocol_errors);
    snapshot_counter(REG_SNAP_STALE_RETURNS, model.fast_stale_returns);
    snapshot_counter(REG_SNAP_CRC_ERRORS, model.fast_crc_errors);
    snapshot_counter(REG_SNAP_HEADER_ERRORS, model.fast_header_errors);
    // a core reset clears the next offset, and only a rise of enable loads it again
    if (model.offset_known) do_reg_expect(REG_SNAP_NEXT_OFFSET, model.predicted_next_offset());
    else if (model.offset_cleared) do_reg_expect(REG_SNAP_NEXT_OFFSET, 32'h0);
    if (model.inflight.size() > 0) do_reg_expect(REG_SNAP_OLDEST_UNACKED, model.inflight[0].offset);
    occupancy = {15'h0, model.horizon_valid, 4'h0, 4'(model.overflow.size()), 8'(model.inflight.size())};
    do_reg_expect(REG_SNAP_OCCUPANCY, occupancy);
  endtask

  task automatic do_check_irq_state();
    logic [2:0] expected;
    expected = model.reg_irq_status;
    do_reg_settles(REG_IRQ_STATUS, {29'h0, expected}, 32'hFFFF_FFFF);
    do_reg_expect(REG_IRQ_ENABLE, {29'h0, model.reg_irq_enable});
    cycles(12);
    if (irq !== |(expected & model.reg_irq_enable)) begin
      bench_fail($sformatf("irq is %b with IRQ_STATUS %03b and IRQ_ENABLE %03b", irq, expected, model.reg_irq_enable));
    end
  endtask

  realtime fabric_reset_since = 0;

  always @(negedge hresetn) fabric_reset_since = $realtime;

  // irq is low while the register file is in reset
  always @(posedge hclk) begin
    if (edge_check && hresetn === 1'b0 && $realtime - fabric_reset_since > 3.0 * hclk_period && irq !== 1'b0) begin
      bench_fail("irq is not low during the fabric reset");
    end
  end

  // the bus response rests at OKAY with hreadyout high and hrdata zero once the reset has reached
  // the register file
  always @(posedge hclk) begin
    if (edge_check && hresetn === 1'b0 && $realtime - fabric_reset_since > 3.0 * hclk_period &&
        (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0)) begin
      bench_fail($sformatf("hreadyout %b, hresp %b and hrdata %08h during the fabric reset", hreadyout, hresp, hrdata));
    end
  end

  // irq rises only for an enabled source that the model has seen, and follows one within 25 ns
  always @(posedge hclk) begin
    if (edge_check && hresetn === 1'b1 && model != null && $realtime - model.irq_changed_ns > 40.0) begin
      if (irq === 1'b1 && (model.reg_irq_status & model.reg_irq_enable) == 3'b000) begin
        bench_fail("irq is high with no enabled interrupt source set");
        model.irq_changed_ns = $realtime;
      end
      if (irq !== 1'b1 && (model.reg_irq_status & model.reg_irq_enable) != 3'b000) begin
        bench_fail($sformatf("irq is low 40 ns after IRQ_STATUS %03b met IRQ_ENABLE %03b", model.reg_irq_status,
                             model.reg_irq_enable));
        model.irq_changed_ns = $realtime;
      end
    end
  end

  // resets, asserted and released away from the clock edges unless a test sweeps the phase
  task automatic core_reset_begin(bit aligned = 1);
    if (aligned) @(posedge clk);
    #(0.37 * clk_period);
    rst_n = 0;
  endtask

  task automatic core_reset_end();
    rst_n = 1;
    // the first cycle after the reset presents a read check, which must wait for the sweep
    u_read_check.check_page({random.next32(), 4'h0} ^ 36'hA5A5_0000_0);
  endtask

  task automatic do_core_reset(real length_ns = 0.0, bit aligned = 1);
    core_reset_begin(aligned);
    #(length_ns > 0.0 ? length_ns : reset_minimum_ns(1));
    core_reset_end();
  endtask

  // unless the caller tests the first cycle, the next transfer is sampled on the third hclk edge
  // after hresetn rises, the first after the reset tail
  task automatic do_fabric_reset(real length_ns = 0.0, bit aligned = 1, bit first_cycle = 0);
    if (aligned) @(posedge hclk);
    #(0.29 * hclk_period);
    hresetn = 0;
    model.fabric_reset_assert();
    #(length_ns > 0.0 ? length_ns : reset_minimum_ns(0));
    hresetn = 1;
    model.fabric_reset_release();
    if (!first_cycle) @(posedge hclk);
  endtask

  // a fabric reset that ends so that the next transfer's address phase falls on the given hclk edge
  // after hresetn rises (1 is the first); the caller starts that transfer when this returns
  task automatic do_fabric_reset_before(int edge_index);
    @(posedge hclk);
    #(0.29 * hclk_period);
    hresetn = 0;
    model.fabric_reset_assert();
    #(reset_minimum_ns(0));
    @(posedge hclk);
    fork
      begin
        #(1.2 * hclk_period);
        hresetn = 1;
        model.fabric_reset_release();
      end
    join_none
    #((edge_index - 0.5) * hclk_period);
  endtask

  // transfers in the tail of the fabric reset
  // The synchronizer holds the reset inside the block for the first two hclk edges after hresetn
  // rises. A transfer sampled on either ends with ERROR and a write in it has no effect; from the
  // third edge on every transfer completes as usual.
  task automatic tail_outcome(int edge_index, bit write, logic [11:0] address, bit error);
    string kind;
    string response;
    kind = write ? "write" : "read";
    response = error ? "ERROR" : "OKAY";
    if (error !== (edge_index <= 2)) begin
      bench_fail($sformatf("%s of %03h sampled on hclk edge %0d after hresetn rose ended with %s", kind, address,
                           edge_index, response));
    end
  endtask

  task automatic do_check_reset_tail();
    logic [31:0] value;
    logic [31:0] second;
    logic [31:0] written;
    bit error;
    bit second_error;
    int waits;
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      written = {take_segment(), 8'h00};
      do_fabric_reset_before(edge_index);
      bus_transfer(1, REG_START_OFFSET, written, 3'b010, value, error, waits);
      tail_outcome(edge_index, 1, REG_START_OFFSET, error);
      if (!error) model_write(REG_START_OFFSET, written);
      do_reg_expect(REG_START_OFFSET, model.reg_start);

      do_fabric_reset_before(edge_index);
      bus_transfer(0, REG_ID, 32'h0, 3'b010, value, error, waits);
      tail_outcome(edge_index, 0, REG_ID, error);
      if (!error && value !== ID_VALUE) bench_fail($sformatf("ID reads %08h just after the fabric reset", value));
    end

    // a read right behind a refused write does not see the write
    written = {take_segment(), 8'h00};
    do_fabric_reset_before(2);
    u_ahb.transfer_pair(1, REG_START_OFFSET, written, 0, REG_START_OFFSET, 32'h0, value, error, second, second_error);
    tail_outcome(2, 1, REG_START_OFFSET, error);
    if (!error) model_write(REG_START_OFFSET, written);
    if (second_error || second !== model.reg_start) begin
      bench_fail($sformatf("read behind a write in the reset tail gives %08h, expected %08h", second, model.reg_start));
    end

    // a write right behind a refused read takes effect
    do_fabric_reset_before(1);
    u_ahb.transfer_pair(0, REG_RECORDS_APPENDED, 32'h0, 1, REG_IRQ_ENABLE, 32'h5, value, error, second,
                        second_error);
    tail_outcome(1, 0, REG_RECORDS_APPENDED, error);
    if (second_error) bench_fail("write behind a read in the reset tail ended with ERROR");
    model_write(REG_IRQ_ENABLE, 32'h5);
    do_reg_expect(REG_IRQ_ENABLE, {29'h0, model.reg_irq_enable});

    // neither an enable nor a snapshot request in the tail starts anything
    do_fabric_reset_before(1);
    bus_transfer(1, REG_CTRL, 32'h1, 3'b010, value, error, waits);
    tail_outcome(1, 1, REG_CTRL, error);
    if (!error) model_write(REG_CTRL, 32'h1);
    do_reg_expect(REG_CTRL, {31'h0, model.reg_enable});
    do_fabric_reset_before(2);
    bus_transfer(1, REG_SNAPSHOT, 32'h1, 3'b010, value, error, waits);
    tail_outcome(2, 1, REG_SNAPSHOT, error);
    if (error) do_reg_expect(REG_SNAPSHOT, 32'h0);
    do_wait_config_sync();
  endtask

  task automatic do_wait_core_ready();
    for (int count = 0; count < 600 && !model.core_up; count++) @(posedge clk);
    if (!model.core_up) bench_fail("the engine did not open its ports after the reset");
    cycles(2);
  endtask

  task automatic do_wait_config_sync();
    do_reg_settles(REG_STATUS, 32'h2, 32'h7);
  endtask

  // enable at a new segment
  task automatic do_enable_engine(int chosen = -1);
    logic [23:0] segment;
    segment = chosen < 0 ? take_segment() : 24'(chosen);
    reg_write(REG_START_OFFSET, {segment, 8'h00});
    reg_write(REG_CTRL, 32'h1);
    do_wait_config_sync();
    cycles(8);
  endtask

  task automatic do_disable_engine();
    reg_write(REG_CTRL, 32'h0);
    do_wait_config_sync();
    cycles(8);
  endtask

  // power-up with both resets, then the sweep
  task automatic do_power_up();
    rst_n = 0;
    hresetn = 0;
    model.fabric_reset_assert();
    cycles(12);
    #(0.21 * clk_period);
    hresetn = 1;
    model.fabric_reset_release();
    cycles(4);
    core_reset_end();
    do_wait_core_ready();
    do_wait_config_sync();
    do_check_high(counter_high_address(SLOW_COUNTERS - 1));
  endtask

  // wait until nothing is in flight, with a bound
  function automatic bit engine_quiet();
    return u_host.idle() && u_move.idle() && u_read_check.idle() && model.inflight.size() == 0 &&
           model.host_pending.size() == 0 && model.candidates.size() == 0 && model.outstanding.size() == 0 &&
           model.move_queue.size() == 0 && !pri_tvalid && !mir_tvalid && !crq_valid && !crt_tvalid &&
           !rc_rsp_valid && model.rc_open.size() == 0 && u_transport.due_primary_time.size() == 0 &&
           u_transport.due_mirror_time.size() == 0 && u_transport.requests.size() == 0 && !u_transport.returning;
  endfunction

  task automatic do_quiesce(int timeout = 30000, string what = "traffic");
    int count;
    count = 0;
    @(negedge clk);
    while (!engine_quiet() && count < timeout) begin
      @(negedge clk);
      model.settle_candidates();
      count++;
    end
    if (model.verbose) begin
      $display("quiesce after %0d cycles: move %b queue %0d outstanding %0d", count, u_move.idle(),
               model.move_queue.size(), model.outstanding.size());
    end
    if (!engine_quiet()) begin
      bench_fail({$sformatf("%s did not finish within %0d cycles (in flight %0d, host pages %0d, moved %0d, ",
                            what, timeout, model.inflight.size(), model.host_pending.size(), model.candidates.size()),
                  $sformatf("move queue %0d, requests %0d, drivers %b%b%b, outputs %b%b%b%b%b, transport %0d %0d %0d %b)",
                            model.move_queue.size(), model.outstanding.size(), u_host.idle(), u_move.idle(),
                            u_read_check.idle(), pri_tvalid, mir_tvalid, crq_valid, crt_tvalid, rc_rsp_valid,
                            u_transport.due_primary_time.size(), u_transport.due_mirror_time.size(),
                            u_transport.requests.size(), u_transport.returning)});
    end
    cycles(40);
  endtask

  // records sent and acknowledged, whatever the mover holds
  task automatic do_quiesce_records(int timeout = 20000);
    int count;
    count = 0;
    @(negedge clk);
    while (!(u_host.idle() && model.host_pending.size() == 0 && model.inflight.size() == 0 && !pri_tvalid &&
             !mir_tvalid) && count < timeout) begin
      @(negedge clk);
      count++;
    end
    if (model.inflight.size() != 0 || model.host_pending.size() != 0) begin
      bench_fail($sformatf("records did not finish within %0d cycles (in flight %0d, host pages %0d)", timeout,
                           model.inflight.size(), model.host_pending.size()));
    end
    cycles(20);
  endtask

  // every closed segment delivered
  task automatic do_wait_summaries(int timeout = 20000);
    int count;
    count = 0;
    @(negedge clk);
    while ((model.closed.size() > 0 || sum_tvalid) && count < timeout) begin
      @(negedge clk);
      count++;
    end
    if (model.closed.size() > 0) bench_fail($sformatf("%0d closed segments not delivered", model.closed.size()));
    cycles(20);
  endtask

  // pages in a chosen set, with distinct tags
  function automatic logic [35:0] page_in_set(int set, int tag);
    return {27'(tag), 9'(set)};
  endfunction

  function automatic logic [31:0] offset_of_page(logic [35:0] page);
    if (!model.page_history.exists(page)) return 32'hFFFF_FFFF;
    return model.page_history[page][$].offset;
  endfunction

  task automatic do_wait_records(int count, int timeout = 20000);
    int waited;
    waited = 0;
    while (model.records.size() < count && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (model.records.size() < count) bench_fail($sformatf("only %0d of %0d records sent", model.records.size(), count));
  endtask

  // a set whose four ways fill in one segment, delivered, then the page rewritten in the next
  task automatic do_fill_set_and_deliver(int set, int tag_base, output logic [35:0] page, output logic [31:0] old_offset);
    page = page_in_set(set, tag_base);
    do_enable_engine();
    for (int way = 0; way < 4; way++) u_host.send_page(page_in_set(set, tag_base + way));
    do_quiesce(4000);
    old_offset = offset_of_page(page);
    do_disable_engine();
    do_wait_summaries();
  endtask

  // the newer write is delivered and then evicted by a page of a later segment
  task automatic do_evict_newer_write(int set, int tag);
    do_disable_engine();
    do_wait_summaries();
    do_enable_engine();
    u_host.send_page(page_in_set(set, tag));
    do_quiesce_records(4000);
  endtask

  // a page presented in the first cycle after a core reset waits for the sweep and for the enable
  task automatic do_page_waits_for_enable(logic [35:0] page);
    int count_before;
    count_before = model.records.size();
    u_host.send_page(page);
    do_wait_core_ready();
    do_reg_settles(REG_CTRL, 32'h0, 32'h1);
    cycles(150);
    if (model.records.size() != count_before) bench_fail("a page was sent after a core reset before software enabled the engine");
    do_enable_engine();
    do_wait_records(count_before + 1, 3000);
  endtask

  task automatic finish_run();
    model.final_checks();
    $display("SIGNATURE %016h %016h", signature, fabric_signature);
    $display("run totals: host records %0d, moved %0d, drops %0d, drop reports %0d, deliveries %0d, return errors %0d, completion errors %0d, read checks %0d (worst %0d cycles)",
             model.total_host, model.total_moved, model.total_drops, model.total_reports, model.total_deliveries,
             model.total_return_errors, model.total_completion_errors, model.rc_count, model.rc_worst);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
    end
    $finish;
  endtask
