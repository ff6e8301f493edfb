  // longer steps, run in one process so that each call site stays small

  typedef enum int {
    STEP_COUNTERS, STEP_SNAPSHOT, STEP_IRQ, STEP_CORE_RESET, STEP_FABRIC_RESET, STEP_CORE_READY,
    STEP_CONFIG_SYNC, STEP_ENABLE, STEP_DISABLE, STEP_POWER_UP, STEP_QUIESCE, STEP_QUIESCE_RECORDS,
    STEP_SUMMARIES, STEP_RECORDS, STEP_REG_EXPECT, STEP_REG_SETTLES, STEP_FILL_SET, STEP_EVICT, STEP_PAGE_WAITS,
    STEP_COUNTER_SHADOW, STEP_RESET_TAIL
  } step_kind_t;

  step_kind_t  step_kind;
  int          step_requested = 0;
  int          step_completed = 0;
  int          step_first;
  int          step_second;
  logic [35:0] step_page;
  logic [31:0] step_word;
  logic [31:0] step_mask;
  real         step_length;
  string       step_text;

  initial begin
    forever begin
      wait (step_requested != step_completed);
      if (model.verbose) $display("step %s at cycle %0d", step_kind.name(), cycle);
      case (step_kind)
        STEP_COUNTERS: do_check_counters();
        STEP_SNAPSHOT: do_check_snapshot();
        STEP_IRQ: do_check_irq_state();
        STEP_CORE_RESET: do_core_reset(step_length, step_second != 0);
        STEP_FABRIC_RESET: do_fabric_reset(step_length, step_second != 0, step_first != 0);
        STEP_CORE_READY: do_wait_core_ready();
        STEP_CONFIG_SYNC: do_wait_config_sync();
        STEP_ENABLE: do_enable_engine(step_first);
        STEP_DISABLE: do_disable_engine();
        STEP_POWER_UP: do_power_up();
        STEP_QUIESCE: do_quiesce(step_first, step_text);
        STEP_QUIESCE_RECORDS: do_quiesce_records(step_first);
        STEP_SUMMARIES: do_wait_summaries(step_first);
        STEP_RECORDS: do_wait_records(step_first, step_second);
        STEP_REG_EXPECT: do_reg_expect(step_word[11:0], step_page[31:0], step_mask);
        STEP_REG_SETTLES: do_reg_settles(step_word[11:0], step_page[31:0], step_mask);
        STEP_FILL_SET: do_fill_set_and_deliver(step_first, step_second, step_page, step_word);
        STEP_EVICT: do_evict_newer_write(step_first, step_second);
        STEP_PAGE_WAITS: do_page_waits_for_enable(step_page);
        STEP_COUNTER_SHADOW: do_check_counter_shadow();
        STEP_RESET_TAIL: do_check_reset_tail();
        default: bench_fail("unknown step");
      endcase
      step_completed = step_requested;
    end
  end

  task automatic run_step(step_kind_t kind);
    step_kind = kind;
    step_requested++;
    wait (step_completed == step_requested);
  endtask

  task automatic check_counters();
    run_step(STEP_COUNTERS);
  endtask

  task automatic check_snapshot();
    run_step(STEP_SNAPSHOT);
  endtask

  task automatic check_irq_state();
    run_step(STEP_IRQ);
  endtask

  task automatic core_reset(real length_ns = 0.0, bit aligned = 1);
    step_length = length_ns;
    step_second = aligned;
    run_step(STEP_CORE_RESET);
  endtask

  task automatic fabric_reset(real length_ns = 0.0, bit aligned = 1, bit first_cycle = 0);
    step_length = length_ns;
    step_second = aligned;
    step_first = first_cycle;
    run_step(STEP_FABRIC_RESET);
  endtask

  task automatic wait_core_ready();
    run_step(STEP_CORE_READY);
  endtask

  task automatic wait_config_sync();
    run_step(STEP_CONFIG_SYNC);
  endtask

  task automatic enable_engine(int chosen = -1);
    step_first = chosen;
    run_step(STEP_ENABLE);
  endtask

  task automatic disable_engine();
    run_step(STEP_DISABLE);
  endtask

  task automatic power_up();
    run_step(STEP_POWER_UP);
  endtask

  task automatic quiesce(int timeout = 30000, string what = "traffic");
    step_first = timeout;
    step_text = what;
    run_step(STEP_QUIESCE);
  endtask

  task automatic quiesce_records(int timeout = 20000);
    step_first = timeout;
    run_step(STEP_QUIESCE_RECORDS);
  endtask

  task automatic wait_summaries(int timeout = 20000);
    step_first = timeout;
    run_step(STEP_SUMMARIES);
  endtask

  task automatic wait_records(int count, int timeout = 20000);
    step_first = count;
    step_second = timeout;
    run_step(STEP_RECORDS);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    step_word = {20'h0, address};
    step_page = {4'h0, expected};
    step_mask = mask;
    run_step(STEP_REG_EXPECT);
  endtask

  task automatic reg_settles(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    step_word = {20'h0, address};
    step_page = {4'h0, expected};
    step_mask = mask;
    run_step(STEP_REG_SETTLES);
  endtask

  task automatic fill_set_and_deliver(int set, int tag_base, output logic [35:0] page, output logic [31:0] old_offset);
    step_first = set;
    step_second = tag_base;
    run_step(STEP_FILL_SET);
    page = step_page;
    old_offset = step_word;
  endtask

  task automatic evict_newer_write(int set, int tag);
    step_first = set;
    step_second = tag;
    run_step(STEP_EVICT);
  endtask

  task automatic page_waits_for_enable(logic [35:0] page);
    step_page = page;
    run_step(STEP_PAGE_WAITS);
  endtask

  task automatic check_counter_shadow();
    run_step(STEP_COUNTER_SHADOW);
  endtask

  task automatic check_reset_tail();
    run_step(STEP_RESET_TAIL);
  endtask
