diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -75,7 +75,8 @@
       "+test=registers",
       "+test=backpressure",
       "+test=overflow",
-      "+test=model_cases"
+      "+test=model_cases",
+      "+test=irq_horizon"
     ]
   },
   "spec": "doc/specification.rst",
diff -ru a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -12,7 +12,7 @@
 	tb/lovat_rwl_tb.sv
 BENCH_SOURCES = $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES) $(wildcard tb/*.svh) tb/bench.mk
 BENCH_RUNS = workload read_check_latency read_check_load compaction resets reset_phases errors registers \
-	backpressure overflow model_cases
+	backpressure overflow model_cases irq_horizon
 BENCH_VERILATOR_OPTIONS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -Itb --timescale 1ns/1ps -j $(BENCH_THREADS)
 BENCH_VERILATOR = verilator $(BENCH_VERILATOR_OPTIONS) --top-module lovat_rwl_tb
 
diff -ru a/tb/lovat_ahb_master.sv b/tb/lovat_ahb_master.sv
--- a/tb/lovat_ahb_master.sv
+++ b/tb/lovat_ahb_master.sv
@@ -120,6 +120,24 @@
     second_error = hresp;
   endtask
 
+  // up to four transfers back to back, with the time of each address phase's edge
+  task automatic transfer_train(input int count, input bit write[4], input logic [11:0] address[4],
+                                input logic [31:0] write_data[4], output logic [31:0] read_data[4],
+                                output bit error[4], output realtime address_time[4]);
+    @(posedge hclk);
+    for (int index = 0; index <= count; index++) begin
+      if (index < count) address_phase(write[index], address[index], 3'b010);
+      else idle_phase();
+      if (index > 0) hwdata <= write[index - 1] ? write_data[index - 1] : 32'h0;
+      do @(posedge hclk); while (!hready);
+      if (index < count) address_time[index] = $realtime;
+      if (index > 0) begin
+        read_data[index - 1] = hrdata;
+        error[index - 1] = hresp;
+      end
+    end
+  endtask
+
   // a transfer to another slave that inserts wait states, with ours presented behind it
   task automatic transfer_behind_other(input int other_waits, input bit write, input logic [11:0] address,
                                        input logic [31:0] write_data, output logic [31:0] read_data,
diff -ru a/tb/lovat_model.sv b/tb/lovat_model.sv
--- a/tb/lovat_model.sv
+++ b/tb/lovat_model.sv
@@ -25,6 +25,7 @@
     logic [23:0] stamp_low;
     logic [23:0] stamp_high;
     longint      available;
+    real         available_ns;
     longint      alloc_low;
     longint      alloc_high;
     longint      free_low;
@@ -135,10 +136,21 @@
     // configuration as the registers hold it
     bit          reg_enable;
     logic [31:0] reg_start;
-    logic [2:0]  reg_irq_status;
-    logic [2:0]  reg_irq_enable;
+    logic [3:0]  reg_irq_status;
+    logic [3:0]  reg_irq_enable;
     real         irq_changed_ns;
 
+    // IRQ_STATUS bit 3 as far as the drop reports tell
+    // A horizon drop is seen only in its report, which may leave after its event has crossed, so
+    // the bit is open while a drop may be unreported, or when a report meets a clear or a reset.
+    real         crossing_ns;
+    bit          horizon_open;
+    bit          horizon_directed;
+    real         horizon_clear_ns;
+    real         horizon_report_ns;
+    bit          fabric_down;
+    real         fabric_release_ns;
+
     // core view
     bit          core_up;
     bit          core_enabled;
@@ -264,6 +276,13 @@
       reg_irq_status = 0;
       reg_irq_enable = 0;
       irq_changed_ns = 0.0;
+      crossing_ns = 26.0;
+      horizon_open = 0;
+      horizon_directed = 0;
+      horizon_clear_ns = -1000.0;
+      horizon_report_ns = -1000.0;
+      fabric_down = 0;
+      fabric_release_ns = -1000.0;
       rc_worst = 0;
       rc_bound = 0;
       rc_count = 0;
@@ -336,6 +355,7 @@
     function void core_reset_assert();
       // answers that had no time to leave are lost with the reset
       flush_read_checks(1);
+      horizon_reset();
       finish_candidates_at_reset();
       clear_core();
       reg_enable = 0;
@@ -359,6 +379,9 @@
     endfunction
 
     function void fabric_reset_assert();
+      horizon_open = 0;
+      horizon_reset();
+      fabric_down = 1;
       reg_enable = 0;
       reg_start = 0;
       reg_irq_status = 0;
@@ -375,6 +398,8 @@
 
     // the core sees the default configuration once the fabric reset ends
     function void fabric_reset_release();
+      fabric_down = 0;
+      fabric_release_ns = $realtime;
       note_disable();
     endfunction
 
@@ -403,13 +428,18 @@
       reg_start = {value[31:8], 8'h00};
     endfunction
 
+    // a clear of bit 3 meets the event of a drop reported up to a crossing before it
     function void write_irq_status(logic [31:0] value);
-      reg_irq_status = reg_irq_status & ~value[2:0];
+      reg_irq_status = reg_irq_status & ~value[3:0];
+      if (value[IRQ_HORIZON]) begin
+        horizon_clear_ns = $realtime;
+        horizon_open = $realtime - horizon_report_ns <= crossing_ns;
+      end
       irq_changed_ns = $realtime;
     endfunction
 
     function void write_irq_enable(logic [31:0] value);
-      reg_irq_enable = value[2:0];
+      reg_irq_enable = value[3:0];
       irq_changed_ns = $realtime;
     endfunction
 
@@ -418,6 +448,70 @@
       irq_changed_ns = $realtime;
     endfunction
 
+    // a moved record that is waiting or dropped and unreported may still be a horizon drop
+    function bit horizon_drop_possible();
+      foreach (candidates[index]) begin
+        if (candidates[index].possible & OUTCOME_HORIZON) return 1;
+      end
+      return horizon_drops.size() > 0;
+    endfunction
+
+    function bit horizon_unknown();
+      if (horizon_open || horizon_directed) return 1;
+      return !reg_irq_status[IRQ_HORIZON] && horizon_drop_possible();
+    endfunction
+
+    // IRQ_STATUS bits that the model knows
+    function logic [3:0] irq_known();
+      return horizon_unknown() ? 4'b0111 : 4'b1111;
+    endfunction
+
+    function bit irq_may_be_high();
+      return ((reg_irq_status | ~irq_known()) & reg_irq_enable) != 4'b0000;
+    endfunction
+
+    function bit irq_must_be_high();
+      return (reg_irq_status & irq_known() & reg_irq_enable) != 4'b0000;
+    endfunction
+
+    // a reported drop, made between its return and its report
+    // Its event sets bit 3 unless a clear may have met it, and one that may have met a fabric reset
+    // may be lost. Either leaves the bit open.
+    function void horizon_reported(record_item item);
+      horizon_report_ns = $realtime;
+      if (fabric_down || item.available_ns <= fabric_release_ns + crossing_ns) begin
+        drops_horizon.count_maybe();
+        horizon_open = 1;
+        return;
+      end
+      drops_horizon.count();
+      if (item.available_ns > horizon_clear_ns) begin
+        reg_irq_status[IRQ_HORIZON] = 1'b1;
+        horizon_open = 0;
+        irq_changed_ns = $realtime;
+      end else begin
+        horizon_open = 1;
+      end
+    endfunction
+
+    // a drop that may be unreported, or whose event may still be crossing, is lost or counted
+    function void horizon_reset();
+      if (horizon_drop_possible()) drops_horizon.count_maybe();
+      if (horizon_drop_possible() || $realtime - horizon_report_ns <= crossing_ns) horizon_open = 1;
+    endfunction
+
+    // a directed test judges bit 3 alone and then tells the model what it read
+    function void horizon_by_test();
+      horizon_directed = 1;
+    endfunction
+
+    function void horizon_seen(bit value);
+      reg_irq_status[IRQ_HORIZON] = value;
+      horizon_open = 0;
+      horizon_directed = 0;
+      irq_changed_ns = $realtime;
+    endfunction
+
     // the count with the low word read, in the counter's range if one there has it
     function longint counter_value(counter_item counter, logic [31:0] low_word);
       longint count;
@@ -589,6 +683,7 @@
       item.stamp_low = pending_stamps[0].stamp_low;
       item.stamp_high = pending_stamps[0].stamp_high;
       item.available = now + 1;
+      item.available_ns = $realtime;
       item.host_records_seen = 0;
       void'(outstanding.pop_front());
       void'(pending_stamps.pop_front());
@@ -661,7 +756,7 @@
           fail($sformatf("horizon drop report for old offset %08h, which the horizon could not drop (outcomes %0d)",
                          item.old_offset, possible));
         end
-        drops_horizon.count();
+        horizon_reported(item);
         item.reported = 1;
         return;
       end
@@ -688,7 +783,7 @@
       end
       if (found >= 0) begin
         horizon_drops[found].reported = 1;
-        drops_horizon.count();
+        horizon_reported(horizon_drops[found]);
         if (horizon_drops[found].possible & OUTCOME_OVERTAKEN) begin
           // now known not to be an overtaken drop
           drops_overtaken.high -= 1;
diff -ru a/tb/lovat_rwl_tb_tasks.svh b/tb/lovat_rwl_tb_tasks.svh
--- a/tb/lovat_rwl_tb_tasks.svh
+++ b/tb/lovat_rwl_tb_tasks.svh
@@ -40,6 +40,8 @@
     logic [11:0] address;
     logic [31:0] data;
     logic [2:0]  size;
+    bit          pair;
+    logic [11:0] second_address;
   } bus_request_t;
 
   bus_request_t bus_requests[$];
@@ -48,14 +50,22 @@
   logic [31:0]  bus_read_data = '0;
   bit           bus_error = 0;
   int           bus_waits = 0;
+  logic [31:0]  bus_second_data = '0;
+  bit           bus_second_error = 0;
 
   initial begin
     bus_request_t request;
     forever begin
       wait (bus_requests.size() > 0);
       request = bus_requests.pop_front();
-      u_ahb.transfer(request.write, request.address, request.data, request.size, bus_read_data, bus_error,
-                     bus_waits);
+      if (request.pair) begin
+        u_ahb.transfer_pair(0, request.address, 32'h0, 0, request.second_address, 32'h0, bus_read_data, bus_error,
+                            bus_second_data, bus_second_error);
+        bus_waits = 0;
+      end else begin
+        u_ahb.transfer(request.write, request.address, request.data, request.size, bus_read_data, bus_error,
+                       bus_waits);
+      end
       bus_done++;
     end
   end
@@ -70,6 +80,7 @@
     request.address = address;
     request.data = data;
     request.size = size;
+    request.pair = 0;
     bus_requests.push_back(request);
     wait (bus_done >= ticket);
     read_data = bus_read_data;
@@ -77,6 +88,30 @@
     waits = bus_waits;
   endtask
 
+  // two reads back to back, the second address phase in the first's data phase
+  task automatic reg_read_pair(logic [11:0] first, logic [11:0] second, output logic [31:0] first_value,
+                               output logic [31:0] second_value);
+    int ticket;
+    bus_request_t request;
+    bus_issued++;
+    ticket = bus_issued;
+    request.write = 0;
+    request.address = first;
+    request.data = 32'h0;
+    request.size = 3'b010;
+    request.pair = 1;
+    request.second_address = second;
+    bus_requests.push_back(request);
+    wait (bus_done >= ticket);
+    first_value = bus_read_data;
+    second_value = bus_second_data;
+    if (bus_error || bus_second_error) begin
+      bench_fail($sformatf("reads of %03h and %03h back to back ended with ERROR", first, second));
+    end
+    model_read(first, first_value);
+    model_read(second, second_value);
+  endtask
+
   // register access, with the model told of every write that takes effect
   task automatic reg_write(logic [11:0] address, logic [31:0] value, bit expect_error = 0);
     logic [31:0] unused;
@@ -221,14 +256,16 @@
     do_reg_expect(REG_SNAP_OCCUPANCY, occupancy);
   endtask
 
+  // bit 3 is left out while the model cannot tell it
   task automatic do_check_irq_state();
-    logic [2:0] expected;
+    logic [3:0] expected;
     expected = model.reg_irq_status;
-    do_reg_settles(REG_IRQ_STATUS, {29'h0, expected}, 32'hFFFF_FFFF);
-    do_reg_expect(REG_IRQ_ENABLE, {29'h0, model.reg_irq_enable});
+    do_reg_settles(REG_IRQ_STATUS, {28'h0, expected}, {28'hFFF_FFFF, model.irq_known()});
+    do_reg_expect(REG_IRQ_ENABLE, {28'h0, model.reg_irq_enable});
     cycles(12);
-    if (irq !== |(expected & model.reg_irq_enable)) begin
-      bench_fail($sformatf("irq is %b with IRQ_STATUS %03b and IRQ_ENABLE %03b", irq, expected, model.reg_irq_enable));
+    if ((irq === 1'b1 && !model.irq_may_be_high()) || (irq !== 1'b1 && model.irq_must_be_high())) begin
+      bench_fail($sformatf("irq is %b with IRQ_STATUS %04b (known bits %04b) and IRQ_ENABLE %04b", irq,
+                           model.reg_irq_status, model.irq_known(), model.reg_irq_enable));
     end
   endtask
 
@@ -255,12 +292,12 @@
   // irq rises only for an enabled source that the model has seen, and follows one within 25 ns
   always @(posedge hclk) begin
     if (edge_check && hresetn === 1'b1 && model != null && $realtime - model.irq_changed_ns > 40.0) begin
-      if (irq === 1'b1 && (model.reg_irq_status & model.reg_irq_enable) == 3'b000) begin
+      if (irq === 1'b1 && !model.irq_may_be_high()) begin
         bench_fail("irq is high with no enabled interrupt source set");
         model.irq_changed_ns = $realtime;
       end
-      if (irq !== 1'b1 && (model.reg_irq_status & model.reg_irq_enable) != 3'b000) begin
-        bench_fail($sformatf("irq is low 40 ns after IRQ_STATUS %03b met IRQ_ENABLE %03b", model.reg_irq_status,
+      if (irq !== 1'b1 && model.irq_must_be_high()) begin
+        bench_fail($sformatf("irq is low 40 ns after IRQ_STATUS %04b met IRQ_ENABLE %04b", model.reg_irq_status,
                              model.reg_irq_enable));
         model.irq_changed_ns = $realtime;
       end
@@ -371,7 +408,7 @@
     tail_outcome(1, 0, REG_RECORDS_APPENDED, error);
     if (second_error) bench_fail("write behind a read in the reset tail ended with ERROR");
     model_write(REG_IRQ_ENABLE, 32'h5);
-    do_reg_expect(REG_IRQ_ENABLE, {29'h0, model.reg_irq_enable});
+    do_reg_expect(REG_IRQ_ENABLE, {28'h0, model.reg_irq_enable});
 
     // neither an enable nor a snapshot request in the tail starts anything
     do_fabric_reset_before(1);
diff -ru a/tb/lovat_rwl_tb_tests.svh b/tb/lovat_rwl_tb_tests.svh
--- a/tb/lovat_rwl_tb_tests.svh
+++ b/tb/lovat_rwl_tb_tests.svh
@@ -12,6 +12,7 @@
     if ($value$plusargs("seed=%d", seed_value)) seed = seed_value;
     if ($value$plusargs("period_ns=%f", period_value)) clk_period = period_value;
     model.verbose = $test$plusargs("verbose");
+    model.crossing_ns = 2.0 * clk_period + 6.0 * hclk_period;
     random = new(seed ^ 64'h7465_7374);
     u_host.reseed(seed);
     u_move.reseed(seed);
@@ -32,6 +33,7 @@
       "backpressure": test_backpressure();
       "overflow": test_overflow();
       "model_cases": test_model_cases();
+      "irq_horizon": test_irq_horizon();
       "counter_carry": test_counter_carry();
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
@@ -398,6 +400,7 @@
     u_transport.round_trip_low = 80;
     u_transport.round_trip_high = 80;
     power_up();
+    start_horizon_watch();
     enable_engine();
 
     for (int index = 0; index < 10; index++) pages.push_back(page_in_set(200 + index, 400 + index));
@@ -466,6 +469,7 @@
     u_read_check.check_page(horizon_page);
     cycles(30);
     check_counters();
+    check_irq_state();
 
     // the stamp belongs to the list's first beat, even when later entries wait
     fill_set_and_deliver(310, 20, horizon_page, horizon_offset);
@@ -553,6 +557,350 @@
     host_resends_on = 0;
     check_resends(24);
     check_counters();
+    check_irq_state();
+    stop_horizon_watch();
+  endtask
+
+  // IRQ_STATUS bit 3 against DROPS_HORIZON
+  // The bit sets on the edge at which the counter counts, and a status read returns the value after
+  // its edge while a counter read returns the value before it. So a status read and a counter read
+  // on the next edge agree on whether a horizon drop has arrived. The watch starts with bit 3 clear,
+  // and nothing clears it meanwhile.
+  bit horizon_watch_on = 0;
+  bit horizon_watch_running = 0;
+  int horizon_watch_pairs = 0;
+  int horizon_watch_set = 0;
+
+  task automatic watch_horizon_order();
+    logic [31:0] base;
+    logic [31:0] status;
+    logic [31:0] count;
+    reg_read(REG_DROPS_HORIZON, base);
+    while (horizon_watch_on) begin
+      reg_read_pair(REG_IRQ_STATUS, REG_DROPS_HORIZON, status, count);
+      horizon_watch_pairs++;
+      if (status[IRQ_HORIZON]) horizon_watch_set++;
+      if (status[IRQ_HORIZON] && count == base) begin
+        bench_fail($sformatf("IRQ_STATUS bit 3 is set, and DROPS_HORIZON still reads %0d on the next edge", count));
+      end
+      if (!status[IRQ_HORIZON] && count != base) begin
+        bench_fail($sformatf("DROPS_HORIZON reads %0d, from %0d, but IRQ_STATUS bit 3 read clear on the edge before",
+                             count, base));
+      end
+    end
+    horizon_watch_running = 0;
+  endtask
+
+  task automatic start_horizon_watch();
+    horizon_watch_on = 1;
+    horizon_watch_running = 1;
+    horizon_watch_pairs = 0;
+    horizon_watch_set = 0;
+    fork
+      watch_horizon_order();
+    join_none
+  endtask
+
+  task automatic stop_horizon_watch();
+    horizon_watch_on = 0;
+    wait (!horizon_watch_running);
+    $display("horizon watch: %0d status and counter reads, %0d with bit 3 set", horizon_watch_pairs,
+             horizon_watch_set);
+    if (horizon_watch_set == 0 || horizon_watch_set == horizon_watch_pairs) begin
+      bench_fail("the horizon watch did not see bit 3 both clear and set");
+    end
+  endtask
+
+  // drop reports, each timed by the clk edge that first presents it
+  int      reports_seen = 0;
+  realtime report_edge_ns = -1.0;
+  bit      report_showing = 0;
+
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1 || (sum_tvalid === 1'b1 && sum_tready === 1'b1)) report_showing = 0;
+  end
+
+  always @(negedge clk) begin
+    if (rst_n === 1'b1 && sum_tvalid === 1'b1 && sum_tdata[63] === 1'b1 && !report_showing) begin
+      report_showing = 1;
+      report_edge_ns = $realtime - clk_period / 2.0;
+      reports_seen++;
+    end
+  end
+
+  // the hclk edges on which irq last rose and fell, seen half a cycle later
+  realtime irq_rise_ns = -1.0;
+  realtime irq_fall_ns = -1.0;
+  logic    irq_sampled = 1'b0;
+
+  always @(negedge hclk) begin
+    if (irq === 1'b1 && irq_sampled !== 1'b1) irq_rise_ns = $realtime - hclk_period / 2.0;
+    if (irq === 1'b0 && irq_sampled !== 1'b0) irq_fall_ns = $realtime - hclk_period / 2.0;
+    irq_sampled = irq;
+  end
+
+  function automatic bit same_time(realtime first, realtime second);
+    return first - second < 0.001 && second - first < 0.001;
+  endfunction
+
+  // a write that changes irq does so one hclk cycle after its data phase, and one that does not
+  // leaves it alone
+  task automatic irq_after_write(logic [11:0] address, logic [31:0] value, bit expected);
+    bit previous;
+    realtime written;
+    previous = irq;
+    reg_write(address, value);
+    written = $realtime;
+    repeat (3) @(negedge hclk);
+    if (irq !== expected) begin
+      bench_fail($sformatf("irq is %b after %08h was written to %03h, expected %b", irq, value, address, expected));
+    end else if (expected != previous && !same_time(expected ? irq_rise_ns : irq_fall_ns, written + hclk_period)) begin
+      bench_fail($sformatf("irq changed at %0t after the write to %03h, whose data phase ended at %0t",
+                           expected ? irq_rise_ns : irq_fall_ns, address, written));
+    end else if (expected == previous && (irq_rise_ns >= written || irq_fall_ns >= written)) begin
+      bench_fail($sformatf("irq pulsed after %08h was written to %03h", value, address));
+    end
+  endtask
+
+  // moves stamped with a segment that an eviction then makes the horizon, held at the request port
+  task automatic hold_horizon_moves(int count);
+    logic [31:0] offsets[$];
+    enable_engine();
+    for (int way = 0; way < 4; way++) u_host.send_page(page_in_set(430, 40 + way));
+    for (int index = 0; index < 8; index++) u_host.send_page(page_in_set(440 + index, 50 + index));
+    quiesce(8000);
+    for (int index = 0; index < 8; index++) offsets.push_back(offset_of_page(page_in_set(440 + index, 50 + index)));
+    u_summary.ready_percent = 0;
+    disable_engine();
+    u_transport.request_budget = 0;
+    enable_engine();
+    for (int index = 0; index < count; index++) send_moves(offsets[index % 8]);
+    while (!u_move.idle()) @(posedge clk);
+    cycles(20);
+    u_summary.ready_percent = 100;
+    wait_summaries();
+    u_host.send_page(page_in_set(430, 44));
+    quiesce_records(3000);
+  endtask
+
+  // one held request let through, whose return ends in a drop report or, if corrupted, in none
+  task automatic release_move(bit reported);
+    int reports_before;
+    int returns_before;
+    int waited;
+    bit done;
+    reports_before = reports_seen;
+    returns_before = u_transport.returns_sent;
+    u_transport.request_budget = 1;
+    waited = 0;
+    done = 0;
+    while (waited < 1000 && !done) begin
+      @(negedge clk);
+      waited++;
+      done = reported ? reports_seen != reports_before : u_transport.returns_sent != returns_before;
+    end
+    if (!done) bench_fail($sformatf("the released move ended in no %s", reported ? "drop report" : "return"));
+    if (!reported) cycles(40);
+  endtask
+
+  int      clear_outcomes[3] = '{0, 0, 0};
+  realtime horizon_irq_worst = 0.0;
+
+  // the clearing write of bit 3 against the arrival of a horizon drop
+  // A train writes 1 to bit 3 and reads DROPS_HORIZON on the next two edges. The write's data phase
+  // ends on the edge W of the first read, which shows the new count only if the drop arrived before
+  // W, and the second read shows it if the drop arrived on W or before. Bit 3 must end clear only
+  // in the first case. IRQ_ENABLE holds bit 3 alone.
+  task automatic clear_at_arrival(int phase, int delay);
+    bit          write[4];
+    logic [11:0] address[4];
+    logic [31:0] data[4];
+    logic [31:0] read[4];
+    bit          error[4];
+    realtime     edge_time[4];
+    logic [31:0] base;
+    logic [31:0] value;
+    realtime     released;
+    realtime     written;
+    realtime     latency;
+    int          outcome;
+    int          reports_before;
+    int          waited;
+
+    reg_read(REG_DROPS_HORIZON, base);
+    if (irq !== 1'b0) bench_fail("irq is high before a clear is lined up with a drop");
+    model.horizon_by_test();
+    reports_before = reports_seen;
+    cycles(phase);
+    released = $realtime;
+    u_transport.request_budget = 1;
+    waited = 0;
+    while (reports_seen == reports_before && waited < 1000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited >= 1000) begin
+      bench_fail("no drop report for a move released against a clear");
+      return;
+    end
+    repeat (delay) @(posedge hclk);
+
+    write = '{1, 0, 0, 0};
+    address = '{REG_IRQ_STATUS, REG_DROPS_HORIZON, REG_DROPS_HORIZON, REG_IRQ_STATUS};
+    data = '{32'h8, 32'h0, 32'h0, 32'h0};
+    u_ahb.transfer_train(4, write, address, data, read, error, edge_time);
+    model_write(REG_IRQ_STATUS, 32'h8);
+    model_read(REG_DROPS_HORIZON, read[1]);
+    model_read(REG_DROPS_HORIZON, read[2]);
+    written = edge_time[1];
+    if (error[0] || error[1] || error[2] || error[3]) bench_fail("a transfer of the clearing train ended with ERROR");
+    if (read[1] == base + 1 && read[2] == base + 1) outcome = 0;
+    else if (read[1] == base && read[2] == base + 1) outcome = 1;
+    else if (read[1] == base && read[2] == base) outcome = 2;
+    else begin
+      bench_fail($sformatf("DROPS_HORIZON reads %0d and then %0d around one drop from %0d", read[1], read[2], base));
+      return;
+    end
+    clear_outcomes[outcome]++;
+    if (outcome < 2 && read[3][IRQ_HORIZON] !== (outcome == 1)) begin
+      bench_fail($sformatf("IRQ_STATUS reads %08h two edges after a clear %s the drop's arrival", read[3],
+                           outcome == 0 ? "after" : "on the edge of"));
+    end
+
+    // the count arrives, and bit 3 is left set unless the clear came after the drop
+    for (int poll = 0; poll < 20 && read[2] == base; poll++) reg_read(REG_DROPS_HORIZON, read[2]);
+    reg_read(REG_IRQ_STATUS, value);
+    if (value !== {28'h0, outcome != 0, model.reg_irq_status[2:0]}) begin
+      bench_fail($sformatf("IRQ_STATUS reads %08h after a clear %s the drop's arrival (DROPS_HORIZON %0d, %0d)", value,
+                           outcome == 0 ? "after" : outcome == 1 ? "on the edge of" : "before", read[1], read[2]));
+    end
+
+    // irq one hclk after the status, within the bound after the drop
+    case (outcome)
+      0: begin
+        if (!same_time(irq_fall_ns, written + hclk_period) || irq_rise_ns < released || irq_rise_ns > written) begin
+          bench_fail($sformatf("irq rose at %0t and fell at %0t around a clear at %0t after the arrival", irq_rise_ns,
+                               irq_fall_ns, written));
+        end
+      end
+      1: begin
+        if (!same_time(irq_rise_ns, written + hclk_period)) begin
+          bench_fail($sformatf("irq rose at %0t for a drop that arrived at %0t", irq_rise_ns, written));
+        end
+      end
+      default: begin
+        if (irq_rise_ns < written + 2.0 * hclk_period - 0.001) begin
+          bench_fail($sformatf("irq rose at %0t for a drop that arrived after %0t", irq_rise_ns, written));
+        end
+      end
+    endcase
+    // The engine registers the drop and the report on one clk edge, and the summary unit presents
+    // the report at least one clk cycle later, so the bound of 2 clk and 6 hclk cycles from the drop
+    // is at most 1 clk and 6 hclk cycles from the report's first edge.
+    latency = irq_rise_ns - report_edge_ns;
+    if (latency > horizon_irq_worst) horizon_irq_worst = latency;
+    if (irq_rise_ns < released || latency > 1.0 * clk_period + 6.0 * hclk_period) begin
+      bench_fail($sformatf("irq rose %0.2f ns after the drop report, more than 1 clk and 6 hclk cycles", latency));
+    end
+
+    model.horizon_seen(outcome != 0);
+    if (outcome != 0) irq_after_write(REG_IRQ_STATUS, 32'h8, 0);
+  endtask
+
+  // IRQ_STATUS bit 3 from horizon drops, its enable, its clear and both resets
+  task automatic test_irq_horizon();
+    realtime reset_start;
+    watchdog_cycles = 60000;
+    u_transport.round_trip_low = 30;
+    u_transport.round_trip_high = 30;
+    power_up();
+
+    // release 1.1, and bit 3 of both registers at rest
+    reg_expect(REG_ID, 32'h4C52_0110);
+    reg_write(REG_IRQ_ENABLE, 32'h8);
+    reg_expect(REG_IRQ_ENABLE, 32'h8);
+    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFF7);
+    reg_expect(REG_IRQ_ENABLE, 32'h7);
+    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+    reg_expect(REG_IRQ_STATUS, 32'h0);
+    hold_horizon_moves(32);
+
+    // a drop sets bit 3 while it is disabled, and irq stays low
+    release_move(1);
+    check_irq_state();
+    if (irq !== 1'b0) bench_fail("irq is high with IRQ_STATUS bit 3 set and disabled");
+
+    // IRQ_ENABLE bit 3 alone passes it to irq
+    irq_after_write(REG_IRQ_ENABLE, 32'hFFFF_FFF7, 0);
+    irq_after_write(REG_IRQ_ENABLE, 32'h8, 1);
+    irq_after_write(REG_IRQ_ENABLE, 32'h0, 0);
+    irq_after_write(REG_IRQ_ENABLE, 32'hF, 1);
+    irq_after_write(REG_IRQ_ENABLE, 32'h8, 1);
+
+    // writes of 0 and of the other bits leave bit 3, and a 1 clears it alone
+    u_transport.corrupt_next.push_back(1);
+    release_move(0);
+    check_irq_state();
+    reg_expect(REG_IRQ_STATUS, 32'hA);
+    irq_after_write(REG_IRQ_STATUS, 32'h0, 1);
+    reg_expect(REG_IRQ_STATUS, 32'hA);
+    irq_after_write(REG_IRQ_STATUS, 32'h8, 0);
+    reg_expect(REG_IRQ_STATUS, 32'h2);
+    release_move(1);
+    check_irq_state();
+    irq_after_write(REG_IRQ_STATUS, 32'h7, 1);
+    reg_expect(REG_IRQ_STATUS, 32'h8);
+    irq_after_write(REG_IRQ_STATUS, 32'hFFFF_FFF7, 1);
+    reg_expect(REG_IRQ_STATUS, 32'h8);
+    irq_after_write(REG_IRQ_STATUS, 32'h8, 0);
+    reg_expect(REG_IRQ_STATUS, 32'h0);
+
+    // clears around the arrival, at each phase of the drop against hclk
+    for (int delay = 0; delay < 6; delay++) begin
+      for (int phase = 0; phase < 4; phase++) clear_at_arrival(phase, delay);
+    end
+    $display("irq_horizon: clears after, on and before the arrival edge: %0d %0d %0d", clear_outcomes[0],
+             clear_outcomes[1], clear_outcomes[2]);
+    $display("FIGURE horizon_irq_ns %0.2f", horizon_irq_worst);
+    if (clear_outcomes[0] == 0 || clear_outcomes[1] == 0) bench_fail("no clear met the arrival edge of a drop");
+    check_irq_state();
+
+    // a fabric reset clears bit 3 of both registers, and a drop during it is lost
+    release_move(1);
+    check_irq_state();
+    fork
+      fabric_reset(400.0);
+      begin
+        cycles(80);
+        release_move(1);
+        if (hresetn !== 1'b0) bench_fail("the drop meant for the fabric reset was reported after it");
+      end
+    join
+    wait_config_sync();
+    reg_expect(REG_IRQ_STATUS, 32'h0);
+    reg_expect(REG_IRQ_ENABLE, 32'h0);
+    reg_expect(REG_DROPS_HORIZON, 32'h0);
+    do_check_high(REG_DROPS_HORIZON + 12'h4);
+    model.horizon_seen(0);
+    model.drops_horizon.confirm(0);
+    irq_after_write(REG_IRQ_ENABLE, 32'h8, 0);
+
+    // a core reset leaves both
+    enable_engine();
+    release_move(1);
+    check_irq_state();
+    reset_start = $realtime;
+    core_reset_begin();
+    cycles(20);
+    reg_expect(REG_IRQ_STATUS, 32'h8);
+    reg_expect(REG_IRQ_ENABLE, 32'h8);
+    cycles(100);
+    core_reset_end();
+    wait_core_ready();
+    check_irq_state();
+    if (irq !== 1'b1 || irq_fall_ns > reset_start) bench_fail("irq fell during the core reset");
+    u_transport.request_budget = -1;
+    check_counters();
   endtask
 
   // a write in the first hclk cycle after the fabric reset ends with ERROR and no effect, or takes
@@ -565,7 +913,7 @@
     if (!error) model_write(address, value);
     case (address)
       REG_START_OFFSET: reg_expect(address, model.reg_start);
-      REG_IRQ_ENABLE: reg_expect(address, {29'h0, model.reg_irq_enable});
+      REG_IRQ_ENABLE: reg_expect(address, {28'h0, model.reg_irq_enable});
       default: bench_fail($sformatf("no read-back for a first-cycle write to %03h", address));
     endcase
   endtask
@@ -630,7 +978,7 @@
     hresetn = 1;
     model.fabric_reset_release();
     core_reset_end();
-    first_cycle_write(REG_IRQ_ENABLE, 32'h5);
+    first_cycle_write(REG_IRQ_ENABLE, 32'hD);
     page_waits_for_enable(page_in_set(95, 950));
     quiesce(4000);
     check_counters();
@@ -835,7 +1183,9 @@
     reg_write(REG_START_OFFSET, 32'h1234_56FF);
     reg_expect(REG_START_OFFSET, 32'h1234_5600);
     reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-    reg_expect(REG_IRQ_ENABLE, 32'h7);
+    reg_expect(REG_IRQ_ENABLE, 32'hF);
+    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
+    reg_expect(REG_IRQ_ENABLE, 32'h8);
     reg_write(REG_IRQ_ENABLE, 32'h0);
     reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
     reg_expect(REG_IRQ_STATUS, 32'h0);
diff -ru a/tb/lovat_tb_pkg.sv b/tb/lovat_tb_pkg.sv
--- a/tb/lovat_tb_pkg.sv
+++ b/tb/lovat_tb_pkg.sv
@@ -54,7 +54,7 @@
     return REG_RECORDS_APPENDED + 12'(8 * index + 4);
   endfunction
 
-  localparam logic [31:0] ID_VALUE = 32'h4C52_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4C52_0110;
 
   // backdoor preload of the 64-bit counters, served only by the top lovat_rwl_backdoor_tb
   bit          preload_served = 0;
@@ -66,6 +66,7 @@
   localparam int IRQ_PROTOCOL = 0;
   localparam int IRQ_CRC = 1;
   localparam int IRQ_HEADER = 2;
+  localparam int IRQ_HORIZON = 3;
 
   // crc-32c, reflected 0x82F63B78
   function automatic logic [31:0] crc32c_byte(input logic [31:0] crc, input logic [7:0] data);
diff -ru a/tb/lovat_transport.sv b/tb/lovat_transport.sv
--- a/tb/lovat_transport.sv
+++ b/tb/lovat_transport.sv
@@ -37,6 +37,7 @@
 );
 
   // knobs set by the tests
+  // request_budget, when not negative, is the number of compaction requests still to be taken
   int          primary_ready_percent = 100;
   int          mirror_ready_percent = 100;
   int          round_trip_low = 40;
@@ -44,6 +45,7 @@
   bit          hold_completions = 0;
   bit          continue_after_reset = 0;
   int          request_ready_percent = 100;
+  int          request_budget = -1;
   int          return_latency = 12;
   int          return_valid_percent = 100;
   int          corrupt_next[$];
@@ -209,8 +211,9 @@
     if (rst_n && crq_valid && crq_ready) begin
       requests.push_back(crq_offset);
       request_time.push_back(cycle);
+      if (request_budget > 0) request_budget--;
     end
-    crq_ready <= rst_n && random.chance(request_ready_percent);
+    crq_ready <= rst_n && random.chance(request_ready_percent) && request_budget != 0;
 
     // compaction returns, 129 beats in request order
     if (crt_tvalid && crt_tready) begin
