`timescale 1ns/1ps

package lovat_model_pkg;

  import lovat_tb_pkg::*;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // slack on internal latencies that the ports do not show
  localparam longint FREE_SLACK = 4;
  localparam longint DELIVERY_SLACK = 4;
  localparam longint RETRY_SLACK = 160;
  localparam longint DISABLE_SLACK = 80;

  typedef enum int {OUTCOME_APPEND = 1, OUTCOME_HORIZON = 2, OUTCOME_OVERTAKEN = 4} outcome_t;

  class record_item;
    bit          moved;
    logic [35:0] page;
    beat_t       beats[$];
    bit          malformed;
    logic [31:0] crc;
    logic [31:0] offset;
    logic [31:0] old_offset;
    logic [23:0] stamp_low;
    logic [23:0] stamp_high;
    longint      available;
    longint      alloc_low;
    longint      alloc_high;
    longint      free_low;
    longint      free_high;
    longint      evict_low;
    longint      evict_high;
    bit          primary_done;
    bit          mirror_done;
    longint      completed;
    int          possible;
    int          host_records_seen;
    bit          resolved;
    bit          reported;

    function new();
      free_low = NEVER;
      free_high = NEVER;
      evict_low = NEVER;
      evict_high = NEVER;
      alloc_low = NEVER;
      alloc_high = NEVER;
      completed = 0;
      possible = 0;
    endfunction

    function beat_t header();
      return header_beat(page, offset, crc, moved, malformed);
    endfunction
  endclass

  class segment_item;
    logic [23:0] number;
    logic [63:0] entries[$];
    record_item  records[$];
    bit          closed;
  endclass

  class overflow_item;
    logic [35:0] page;
    logic [31:0] offset;
  endclass

  class move_item;
    logic [31:0] old_offset;
    logic [23:0] stamp_low;
    logic [23:0] stamp_high;
  endclass

  class read_check_item;
    logic [35:0] page;
    longint      accepted;
    longint      valid_seen;
    logic [1:0]  status;
    logic [31:0] offset;
  endclass

  // register value known as a range, for counts that a reset may have cut
  class counter_item;
    string       name;
    longint      low;
    longint      high;
    longint      in_flight;

    function new(string text);
      name = text;
      low = 0;
      high = 0;
      in_flight = 0;
    endfunction

    function void count(int amount = 1);
      low += amount;
      high += amount;
      in_flight += amount;
    endfunction

    function void count_maybe();
      high += 1;
      in_flight += 1;
    endfunction

    function void core_reset();
      low -= in_flight;
      if (low < 0) low = 0;
      in_flight = 0;
    endfunction

    function void fabric_reset();
      low = 0;
      high = in_flight;
    endfunction

    function void confirm(longint value);
      low = value;
      high = value;
      in_flight = 0;
    endfunction
  endclass

  class lovat_model;

    // time, in clk cycles of the monitor
    longint now;
    int     errors;
    int     notes;
    bit     verbose;

    // configuration as the registers hold it
    bit          reg_enable;
    logic [31:0] reg_start;
    logic [2:0]  reg_irq_status;
    logic [2:0]  reg_irq_enable;
    real         irq_changed_ns;

    // core view
    bit          core_up;
    bit          core_enabled;
    bit          enable_rise_due;
    logic [31:0] start_due;
    bit          disable_close_due;
    longint      disable_time;
    bit          offset_known;
    bit          offset_cleared;
    logic [31:0] next_offset;
    bit          ovf_close_due;
    longint      ovf_relieved;

    // records
    record_item  host_pending[$];
    record_item  building;
    int          building_beats;
    bit          discarding;
    record_item  records[$];
    record_item  by_offset[logic [31:0]];
    record_item  inflight[$];
    record_item  page_history[logic [35:0]][$];
    longint      last_alloc_low;
    int          output_position[2];
    record_item  output_record[2];
    beat_t       output_beats[2][$];
    logic [31:0] output_offset[2];
    longint      first_valid_time[2];

    // index and overflow list
    bit          index_valid[512][4];
    logic [35:0] index_page[512][4];
    logic [31:0] index_offset[512][4];
    overflow_item overflow[$];
    bit          horizon_valid;
    logic [23:0] horizon;

    // segments
    segment_item head;
    segment_item closed[$];
    longint      delivered_time;
    logic [23:0] delivered_segment;
    bit          delivered_any;
    logic [63:0] summary_beats[$];
    longint      summary_start;

    // mover
    move_item    move_queue[$];
    bit          move_in_list;
    logic [23:0] list_stamp_low;
    logic [23:0] list_stamp_high;
    logic [31:0] outstanding[$];
    move_item    pending_stamps[$];
    beat_t       return_beats[$];
    logic [31:0] return_tuser;
    bit          return_discarding;
    record_item  candidates[$];
    record_item  horizon_drops[$];

    // read checks
    read_check_item rc_open[$];
    read_check_item rc_waiting[$];
    longint      rc_worst;
    longint      rc_bound;
    longint      rc_count;

    // counters of the register file and of the core half
    counter_item appended;
    counter_item moved_count;
    counter_item drops_overtaken;
    counter_item drops_horizon;
    counter_item acknowledged;
    counter_item delivered;
    counter_item fast_read_checks;
    counter_item fast_stale_completions;
    counter_item fast_protocol_errors;
    counter_item fast_stale_returns;
    counter_item fast_crc_errors;
    counter_item fast_header_errors;
    counter_item slow_counters[SLOW_COUNTERS];
    logic [31:0] counter_shadow;

    // totals of the run, never reset
    int          total_host;
    int          total_moved;
    int          total_drops;
    int          total_reports;
    int          total_deliveries;
    int          total_return_errors;
    int          total_completion_errors;

    // throughput
    longint      record_starts[$];
    longint      last_record_time;

    function new();
      appended = new("RECORDS_APPENDED");
      moved_count = new("RECORDS_MOVED");
      drops_overtaken = new("DROPS_OVERTAKEN");
      drops_horizon = new("DROPS_HORIZON");
      acknowledged = new("RECORDS_ACKNOWLEDGED");
      delivered = new("SEGMENTS_DELIVERED");
      fast_read_checks = new("SNAP_READ_CHECKS");
      fast_stale_completions = new("SNAP_STALE_COMPLETIONS");
      fast_protocol_errors = new("SNAP_PROTOCOL_ERRORS");
      fast_stale_returns = new("SNAP_STALE_RETURNS");
      fast_crc_errors = new("SNAP_CRC_ERRORS");
      fast_header_errors = new("SNAP_HEADER_ERRORS");
      slow_counters = '{appended, moved_count, drops_overtaken, drops_horizon, acknowledged, delivered};
      counter_shadow = 0;
      errors = 0;
      notes = 0;
      total_host = 0;
      total_moved = 0;
      total_drops = 0;
      total_reports = 0;
      total_deliveries = 0;
      total_return_errors = 0;
      total_completion_errors = 0;
      now = 0;
      reg_enable = 0;
      reg_start = 0;
      reg_irq_status = 0;
      reg_irq_enable = 0;
      irq_changed_ns = 0.0;
      rc_worst = 0;
      rc_bound = 0;
      rc_count = 0;
      clear_core();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40) $display("BENCH FAIL: cycle %0d (%0t): %s", now, $time, text);
    endfunction

    function void note(string text);
      notes++;
      if (verbose) $display("note: cycle %0d: %s", now, text);
    endfunction

    // core reset empties every unit's state
    function void clear_core();
      core_up = 0;
      core_enabled = 0;
      enable_rise_due = 0;
      disable_close_due = 0;
      offset_known = 0;
      offset_cleared = 1;
      next_offset = 0;
      ovf_close_due = 0;
      ovf_relieved = NEVER;
      host_pending.delete();
      building = null;
      building_beats = 0;
      discarding = 0;
      records.delete();
      by_offset.delete();
      inflight.delete();
      page_history.delete();
      last_alloc_low = 0;
      for (int output_index = 0; output_index < 2; output_index++) begin
        first_valid_time[output_index] = -1;
        output_position[output_index] = 0;
        output_record[output_index] = null;
        output_beats[output_index].delete();
      end
      for (int set = 0; set < 512; set++) begin
        for (int way = 0; way < 4; way++) begin
          index_valid[set][way] = 0;
        end
      end
      overflow.delete();
      horizon_valid = 0;
      horizon = 0;
      head = null;
      closed.delete();
      delivered_any = 0;
      delivered_time = -1000;
      summary_beats.delete();
      summary_start = -1;
      move_queue.delete();
      move_in_list = 0;
      outstanding.delete();
      pending_stamps.delete();
      return_beats.delete();
      return_discarding = 0;
      candidates.delete();
      horizon_drops.delete();
      rc_open.delete();
      rc_waiting.delete();
    endfunction

    // resets
    function void core_reset_assert();
      // answers that had no time to leave are lost with the reset
      flush_read_checks(1);
      finish_candidates_at_reset();
      clear_core();
      reg_enable = 0;
      appended.core_reset();
      moved_count.core_reset();
      drops_overtaken.core_reset();
      drops_horizon.core_reset();
      acknowledged.core_reset();
      delivered.core_reset();
      fast_read_checks.confirm(0);
      fast_stale_completions.confirm(0);
      fast_protocol_errors.confirm(0);
      fast_stale_returns.confirm(0);
      fast_crc_errors.confirm(0);
      fast_header_errors.confirm(0);
      summary_start = -1;
    endfunction

    function void core_ready();
      core_up = 1;
    endfunction

    function void fabric_reset_assert();
      reg_enable = 0;
      reg_start = 0;
      reg_irq_status = 0;
      reg_irq_enable = 0;
      irq_changed_ns = $realtime;
      appended.fabric_reset();
      moved_count.fabric_reset();
      drops_overtaken.fabric_reset();
      drops_horizon.fabric_reset();
      acknowledged.fabric_reset();
      delivered.fabric_reset();
      counter_shadow = 0;
    endfunction

    // the core sees the default configuration once the fabric reset ends
    function void fabric_reset_release();
      note_disable();
    endfunction

    // register writes, as the AHB-Lite data phase completes
    function void write_ctrl(logic [31:0] value);
      if (value[0] && !core_enabled) begin
        enable_rise_due = 1;
        offset_cleared = 0;
        start_due = {reg_start[31:8], 8'h00};
        core_enabled = 1;
      end
      if (!value[0]) note_disable();
      reg_enable = value[0];
    endfunction

    function void note_disable();
      if (core_enabled) begin
        disable_time = now;
        if (head_open()) disable_close_due = 1;
        enable_rise_due = 0;
        core_enabled = 0;
      end
    endfunction

    function void write_start(logic [31:0] value);
      reg_start = {value[31:8], 8'h00};
    endfunction

    function void write_irq_status(logic [31:0] value);
      reg_irq_status = reg_irq_status & ~value[2:0];
      irq_changed_ns = $realtime;
    endfunction

    function void write_irq_enable(logic [31:0] value);
      reg_irq_enable = value[2:0];
      irq_changed_ns = $realtime;
    endfunction

    function void raise_irq(int source);
      reg_irq_status[source] = 1'b1;
      irq_changed_ns = $realtime;
    endfunction

    // the count with the low word read, in the counter's range if one there has it
    function longint counter_value(counter_item counter, logic [31:0] low_word);
      longint count;
      count = {counter.low[63:32], low_word};
      if (count < counter.low && count + 64'h1_0000_0000 <= counter.high) count += 64'h1_0000_0000;
      return count;
    endfunction

    // a low-word read latches that counter's high word into the shared shadow
    function void counter_low_read(int index, logic [31:0] low_word);
      longint count;
      count = counter_value(slow_counters[index], low_word);
      counter_shadow = count[63:32];
    endfunction

    // predicted next offset, for the snapshot
    function logic [31:0] predicted_next_offset();
      if (disable_close_due) return {next_offset[31:8] + 24'd1, 8'h00};
      return next_offset;
    endfunction

    function logic [23:0] oldest_undelivered();
      foreach (closed[index]) begin
        return closed[index].number;
      end
      if (disable_close_due && head != null) return head.number;
      return next_offset[31:8];
    endfunction

    function bit segment_delivered(logic [23:0] number);
      return segment_after(oldest_undelivered(), number);
    endfunction

    // host ingress, one accepted beat
    function void host_beat(beat_t data, logic [35:0] page, bit last);
      if (discarding) begin
        if (last) discarding = 0;
        return;
      end
      if (building == null) begin
        building = new();
        building.page = page;
        building.moved = 0;
        building.available = now + 1;
        building_beats = 0;
        host_pending.push_back(building);
      end
      building.beats.push_back(data);
      building_beats++;
      if (last || building_beats == 128) begin
        if (building_beats < 128) begin
          building.malformed = 1;
          while (building.beats.size() < 128) building.beats.push_back('0);
        end else if (!last) begin
          building.malformed = 1;
          discarding = 1;
        end
        building.crc = crc32c_page(building.beats);
        building = null;
      end
    endfunction

    // move list, one accepted beat
    function void move_presented();
      if (!move_in_list) begin
        move_in_list = 1;
        list_stamp_low = oldest_undelivered();
        list_stamp_high = list_stamp_low;
        if (delivered_any && now - delivered_time <= DELIVERY_SLACK) begin
          list_stamp_low = delivered_segment;
        end
      end
    endfunction

    function void move_beat(logic [63:0] data, bit last);
      move_item item;
      move_presented();
      item = new();
      item.old_offset = data[31:0];
      item.stamp_low = list_stamp_low;
      item.stamp_high = list_stamp_high;
      move_queue.push_back(item);
      if (move_queue.size() > 258) fail("move queue accepted more than 256 entries beyond those in flight");
      if (last) move_in_list = 0;
    endfunction

    function void compaction_request(logic [31:0] offset);
      if (move_queue.size() == 0) begin
        fail($sformatf("compaction request for %08h with no move entry queued", offset));
        return;
      end
      if (move_queue[0].old_offset !== offset) begin
        fail($sformatf("compaction request for %08h, expected the queue's next entry %08h", offset,
                       move_queue[0].old_offset));
      end
      if (outstanding.size() >= 2) fail("a third compaction request is outstanding");
      outstanding.push_back(offset);
      note($sformatf("compaction request %08h", offset));
      pending_stamps.push_back(move_queue[0]);
      void'(move_queue.pop_front());
    endfunction

    // a return is known by crt_tuser on its first beat; one without TLAST on its 129th beat is a
    // header error when current, and its further beats are discarded up to TLAST
    function void return_beat(beat_t data, logic [31:0] tuser, bit last);
      if (return_discarding) begin
        if (last) return_discarding = 0;
        return;
      end
      if (return_beats.size() == 0) return_tuser = tuser;
      return_beats.push_back(data);
      if (!last && return_beats.size() == 129 && outstanding.size() > 0 && outstanding[0] === return_tuser) begin
        fast_header_errors.count();
        total_return_errors++;
        raise_irq(IRQ_HEADER);
        void'(outstanding.pop_front());
        void'(pending_stamps.pop_front());
        note("return without TLAST on its header beat");
        return_beats.delete();
        return_discarding = 1;
        return;
      end
      if (!last) return;
      classify_return();
      return_beats.delete();
    endfunction

    function void classify_return();
      beat_t header;
      beats_t page_beats;
      record_item item;
      if (outstanding.size() == 0 || outstanding[0] !== return_tuser) begin
        fast_stale_returns.count();
        note($sformatf("stale return %08h", return_tuser));
        return;
      end
      if (return_beats.size() != 129) begin
        fast_stale_returns.count();
        note($sformatf("short return of %0d beats", return_beats.size()));
        return;
      end
      header = return_beats[128];
      for (int beat_index = 0; beat_index < 128; beat_index++) page_beats.push_back(return_beats[beat_index]);
      if (header[95:64] !== outstanding[0]) begin
        fast_header_errors.count();
        total_return_errors++;
        raise_irq(IRQ_HEADER);
        void'(outstanding.pop_front());
        void'(pending_stamps.pop_front());
        note("return header mismatch");
        return;
      end
      if (crc32c_page(page_beats) !== header[127:96]) begin
        fast_crc_errors.count();
        total_return_errors++;
        raise_irq(IRQ_CRC);
        void'(outstanding.pop_front());
        void'(pending_stamps.pop_front());
        note("return crc error");
        return;
      end
      item = new();
      item.moved = 1;
      item.page = header[35:0];
      item.beats = page_beats;
      item.malformed = header[137];
      item.crc = header[127:96];
      item.old_offset = outstanding[0];
      item.stamp_low = pending_stamps[0].stamp_low;
      item.stamp_high = pending_stamps[0].stamp_high;
      item.available = now + 1;
      item.host_records_seen = 0;
      void'(outstanding.pop_front());
      void'(pending_stamps.pop_front());
      candidates.push_back(item);
      item.possible = liveness_for(item);
      note($sformatf("return of %08h passed, page %09h, outcomes %0d", item.old_offset, item.page, item.possible));
    endfunction

    // outcome of a moved record's offset assignment in the present state
    function int liveness_for(record_item item);
      int result;
      bit low_drops;
      bit high_drops;
      result = 0;
      if (horizon_valid) begin
        low_drops = !segment_after(item.stamp_low, horizon);
        high_drops = !segment_after(item.stamp_high, horizon);
        if (low_drops || high_drops) result |= OUTCOME_HORIZON;
        if (!(low_drops && high_drops)) result |= live_or_overtaken(item);
        return result;
      end
      return live_or_overtaken(item);
    endfunction

    function int live_or_overtaken(record_item item);
      record_item latest;
      latest = latest_held(item.page);
      if (latest == null) return OUTCOME_APPEND;
      if (latest.offset !== item.old_offset) return OUTCOME_OVERTAKEN;
      return OUTCOME_APPEND;
    endfunction

    function record_item latest_held(logic [35:0] page);
      record_item latest;
      if (!page_history.exists(page)) return null;
      if (page_history[page].size() == 0) return null;
      latest = page_history[page][$];
      if (latest.evict_high != NEVER) return null;
      return latest;
    endfunction

    // refresh the possible outcomes of the waiting moved records
    function void refresh_candidates();
      foreach (candidates[index]) begin
        candidates[index].possible |= liveness_for(candidates[index]);
      end
    endfunction

    // with the outputs idle for a while, a waiting moved record has been dropped
    function void settle_candidates();
      if (!core_enabled) return;
      while (candidates.size() > 0) begin
        if (now - last_record_time <= 300 || now - candidates[0].available <= 300) return;
        drop_candidate(candidates[0], 0);
        void'(candidates.pop_front());
      end
    endfunction

    function void finish_candidates_at_reset();
      candidates.delete();
    endfunction

    // a dropped candidate, found when a later one appears or by its report
    function void drop_candidate(record_item item, bit by_report);
      int possible;
      possible = item.possible;
      total_drops++;
      if (by_report) begin
        if (!(possible & OUTCOME_HORIZON)) begin
          fail($sformatf("horizon drop report for old offset %08h, which the horizon could not drop (outcomes %0d)",
                         item.old_offset, possible));
        end
        drops_horizon.count();
        item.reported = 1;
        return;
      end
      if ((possible & (OUTCOME_HORIZON | OUTCOME_OVERTAKEN)) == 0) begin
        fail($sformatf("moved record of old offset %08h page %09h was dropped, but it was live",
                       item.old_offset, item.page));
        return;
      end
      if (possible & OUTCOME_HORIZON) horizon_drops.push_back(item);
      if ((possible & OUTCOME_HORIZON) && (possible & OUTCOME_OVERTAKEN)) begin
        drops_overtaken.count_maybe();
      end else if (possible & OUTCOME_OVERTAKEN) begin
        drops_overtaken.count();
      end
    endfunction

    // drop reports that a horizon drop still owes
    function void report_seen(logic [31:0] old_offset);
      int found;
      found = -1;
      total_reports++;
      foreach (horizon_drops[index]) begin
        if (found < 0 && horizon_drops[index].old_offset === old_offset && !horizon_drops[index].reported) found = index;
      end
      if (found >= 0) begin
        horizon_drops[found].reported = 1;
        drops_horizon.count();
        if (horizon_drops[found].possible & OUTCOME_OVERTAKEN) begin
          // now known not to be an overtaken drop
          drops_overtaken.high -= 1;
          drops_overtaken.in_flight -= 1;
        end
        horizon_drops.delete(found);
        return;
      end
      // the report may come before a later candidate shows the drop
      foreach (candidates[index]) begin
        if (found < 0 && candidates[index].old_offset === old_offset) found = index;
      end
      if (found < 0) begin
        fail($sformatf("horizon drop report for old offset %08h, which no moved record waits for", old_offset));
        return;
      end
      for (int index = 0; index < found; index++) begin
        drop_candidate(candidates[0], 0);
        void'(candidates.pop_front());
      end
      drop_candidate(candidates[0], 1);
      void'(candidates.pop_front());
    endfunction

    // the record on an output is identified at its first beat
    // the first beat of a record shows on an output before it is taken
    function void output_valid(int output_index);
      if (output_beats[output_index].size() == 0 && first_valid_time[output_index] < 0) begin
        first_valid_time[output_index] = now;
      end
    endfunction

    function void output_beat(int output_index, beat_t data, logic [31:0] tuser, bit last);
      record_item item;
      last_record_time = now;
      if (output_beats[output_index].size() == 0) begin
        output_offset[output_index] = tuser;
        if (output_position[output_index] < records.size()) begin
          item = records[output_position[output_index]];
        end else begin
          item = assign_record(output_index, data, tuser);
        end
        output_record[output_index] = item;
        if (output_index == 0) record_starts.push_back(now);
        if (item.offset !== tuser) begin
          fail($sformatf("%s record at offset %08h, the other output sent offset %08h there",
                         output_name(output_index), tuser, item.offset));
        end
      end
      output_beats[output_index].push_back(data);
      if (tuser !== output_offset[output_index]) begin
        fail($sformatf("%s tuser changed within a record, %08h then %08h", output_name(output_index),
                       output_offset[output_index], tuser));
      end
      if (last && output_beats[output_index].size() != 129) begin
        fail($sformatf("%s TLAST on beat %0d of a record", output_name(output_index),
                       output_beats[output_index].size()));
      end
      if (!last && output_beats[output_index].size() == 129) begin
        fail($sformatf("%s no TLAST on the header beat", output_name(output_index)));
      end
      if (last || output_beats[output_index].size() == 129) begin
        compare_record(output_index, output_record[output_index]);
        first_valid_time[output_index] = -1;
        output_beats[output_index].delete();
        output_record[output_index] = null;
        output_position[output_index]++;
      end
    endfunction

    function string output_name(int output_index);
      return output_index == 0 ? "pri" : "mir";
    endfunction

    function void compare_record(int output_index, record_item item);
      beat_t expected;
      int shown;
      if (item == null) return;
      shown = 0;
      for (int beat_index = 0; beat_index < output_beats[output_index].size() && beat_index < 129; beat_index++) begin
        expected = (beat_index < 128) ? item.beats[beat_index] : item.header();
        if (output_beats[output_index][beat_index] !== expected && shown < 2) begin
          fail($sformatf("%s record at offset %08h beat %0d: seen %064h, expected %064h",
                         output_name(output_index), item.offset, beat_index,
                         output_beats[output_index][beat_index], expected));
          shown++;
        end
      end
    endfunction

    // offset assignment as the outputs reveal it
    function record_item assign_record(int output_index, beat_t first, logic [31:0] tuser);
      record_item item;
      int found;
      bit close_required;
      bit close_allowed;
      logic [31:0] after_close;

      // which record is it
      found = -2;
      if (host_pending.size() > 0) begin
        if (host_pending[0].beats.size() > 0) begin
          if (host_pending[0].beats[0] === first) found = -1;
        end
      end
      // the same page data can wait twice, so take the first that may be appended
      if (found == -2) begin
        foreach (candidates[index]) begin
          if (found == -2 && candidates[index].beats[0] === first && (liveness_for(candidates[index]) & OUTCOME_APPEND)) begin
            found = index;
          end
        end
        foreach (candidates[index]) begin
          if (found == -2 && candidates[index].beats[0] === first) found = index;
        end
      end
      if (found == -2) begin
        fail($sformatf("%s record at offset %08h matches no waiting host page or moved record",
                       output_name(output_index), tuser));
        item = new();
        item.offset = tuser;
        item.alloc_low = now;
        item.alloc_high = now;
        records.push_back(item);
        return item;
      end

      if (found == -1) begin
        item = host_pending.pop_front();
        // a staged moved record that must be appended waits for at most four host records
        if (candidates.size() > 0) begin
          if (liveness_for(candidates[0]) == OUTCOME_APPEND && item.available > candidates[0].available + 4) begin
            candidates[0].host_records_seen++;
            if (candidates[0].host_records_seen == 6) begin
              fail($sformatf("moved record of old offset %08h waited for more than four host records",
                             candidates[0].old_offset));
            end
          end
        end
      end else begin
        for (int index = 0; index < found; index++) begin
          drop_candidate(candidates[0], 0);
          void'(candidates.pop_front());
        end
        item = candidates.pop_front();
        if (!(liveness_for(item) & OUTCOME_APPEND)) begin
          fail($sformatf("moved record of old offset %08h page %09h re-appended at %08h, but it must be dropped (outcome %0d)",
                         item.old_offset, item.page, tuser, liveness_for(item)));
        end
      end

      if (!enable_rise_due && !offset_known) begin
        fail($sformatf("record at offset %08h appended while the engine was never enabled", tuser));
      end
      if (!enable_rise_due && !core_enabled && item.available > disable_time + DISABLE_SLACK &&
          last_alloc_low > disable_time + DISABLE_SLACK) begin
        fail($sformatf("record at offset %08h assigned after the engine was disabled", tuser));
      end

      // expected offset
      item.alloc_low = item.available > last_alloc_low ? item.available : last_alloc_low;
      // a read check accepted on the edge that loads the first beat already sees the record
      item.alloc_high = now - 2;
      for (int shown = 0; shown < 2; shown++) begin
        if (output_position[shown] == records.size() && first_valid_time[shown] >= 0 &&
            first_valid_time[shown] - 2 < item.alloc_high) begin
          item.alloc_high = first_valid_time[shown] - 2;
        end
      end
      if (item.alloc_high < item.alloc_low) item.alloc_high = item.alloc_low;
      if (enable_rise_due) begin
        close_head();
        next_offset = start_due;
        offset_known = 1;
        enable_rise_due = 0;
        disable_close_due = 0;
      end
      if (disable_close_due) begin
        // a late record of the disabled stream is still allowed, a new start is not
        disable_close_due = 0;
      end
      close_required = 0;
      close_allowed = 0;
      if (ovf_close_due && head_open()) begin
        if (ovf_relieved == NEVER || ovf_relieved > item.alloc_low + 2) close_required = 1;
        else close_allowed = 1;
      end
      after_close = {next_offset[31:8] + 24'd1, 8'h00};
      if (close_required) begin
        close_head();
        next_offset = after_close;
      end else if (close_allowed && tuser === after_close) begin
        close_head();
        next_offset = after_close;
      end
      ovf_close_due = 0;
      ovf_relieved = NEVER;
      if (tuser !== next_offset) begin
        fail($sformatf("%s record (%s, page %09h) at offset %08h, expected offset %08h",
                       output_name(output_index), item.moved ? "moved" : "host", item.page, tuser, next_offset));
      end
      item.offset = tuser;
      last_alloc_low = item.alloc_low;
      note($sformatf("%s record page %09h at offset %08h", item.moved ? "moved" : "host", item.page, tuser));

      // tracker, index, summary
      inflight.push_back(item);
      if (inflight.size() > TRACKER_MAXIMUM) begin
        fail($sformatf("%0d records in flight, more than the largest tracker of %0d entries", inflight.size(),
                       TRACKER_MAXIMUM));
      end
      records.push_back(item);
      by_offset[item.offset] = item;
      if (!page_history.exists(item.page)) begin
        record_item empty[$];
        page_history[item.page] = empty;
      end
      page_history[item.page].push_back(item);
      index_insert(item.page, item.offset, item.alloc_low, item.alloc_high, 0);
      summary_write(item);
      if (item.moved) begin
        moved_count.count();
        total_moved++;
      end else begin
        appended.count();
        total_host++;
      end
      next_offset = item.offset + 1;
      if (item.offset[7:0] == 8'hFF) close_head();
      refresh_candidates();
      return item;
    endfunction

    function bit head_exists();
      if (head == null) return 0;
      return !head.closed;
    endfunction

    function bit head_open();
      if (!head_exists()) return 0;
      return head.entries.size() > 0;
    endfunction

    function bit oldest_acknowledged();
      if (inflight.size() == 0) return 0;
      return inflight[0].primary_done && inflight[0].mirror_done;
    endfunction

    // summary buffers
    function void summary_write(record_item item);
      if (!head_exists()) begin
        head = new();
        head.number = item.offset[31:8];
        head.closed = 0;
      end
      if (head.number !== item.offset[31:8]) begin
        close_head();
        head = new();
        head.number = item.offset[31:8];
        head.closed = 0;
      end
      head.entries.push_back({19'h0, item.moved, item.offset[7:0], item.page});
      head.records.push_back(item);
    endfunction

    function void close_head();
      if (!head_open()) return;
      head.closed = 1;
      closed.push_back(head);
    endfunction

    // index insert at an offset assignment or an overflow retry
    function bit index_insert(logic [35:0] page, logic [31:0] offset, longint time_low, longint time_high,
                              bit retry);
      int set;
      int overflow_index;
      set = page[8:0];

      // a hit is updated in place, whatever a recent delivery made evictable
      for (int candidate = 0; candidate < 4; candidate++) begin
        if (index_valid[set][candidate] && index_page[set][candidate] === page) begin
          index_offset[set][candidate] = offset;
          return 1;
        end
      end

      // else a page in the overflow list stays there
      if (!retry) begin
        overflow_index = -1;
        foreach (overflow[index]) if (overflow[index].page === page) overflow_index = index;
        if (overflow_index >= 0) begin
          overflow[overflow_index].offset = offset;
          return 0;
        end
      end
      if (!retry) check_delivery_ambiguity(set, time_low);

      for (int candidate = 0; candidate < 4; candidate++) begin
        if (!index_valid[set][candidate]) begin
          index_valid[set][candidate] = 1;
          index_page[set][candidate] = page;
          index_offset[set][candidate] = offset;
          return 1;
        end
      end
      for (int candidate = 0; candidate < 4; candidate++) begin
        if (segment_delivered(index_offset[set][candidate][31:8])) begin
          evict(set, candidate, time_low, time_high);
          index_page[set][candidate] = page;
          index_offset[set][candidate] = offset;
          return 1;
        end
      end
      if (retry) return 0;
      if (overflow.size() >= 8) begin
        fail($sformatf("page %09h assigned while the overflow list was full", page));
        return 0;
      end
      begin
        overflow_item entry;
        entry = new();
        entry.page = page;
        entry.offset = offset;
        overflow.push_back(entry);
      end
      if (overflow.size() == 8) begin
        ovf_close_due = 1;
        ovf_relieved = NEVER;
      end
      return 0;
    endfunction

    function void evict(int set, int way, longint time_low, longint time_high);
      record_item victim;
      logic [23:0] victim_segment;
      victim_segment = index_offset[set][way][31:8];
      if (by_offset.exists(index_offset[set][way])) begin
        victim = by_offset[index_offset[set][way]];
        victim.evict_low = time_low;
        victim.evict_high = time_high;
      end
      if (!horizon_valid || segment_after(victim_segment, horizon)) begin
        horizon = victim_segment;
        horizon_valid = 1;
      end
      note($sformatf("evicted page %09h offset %08h from set %0d way %0d", index_page[set][way],
                     index_offset[set][way], set, way));
    endfunction

    // an insert near a delivery can see the delivered segment either way
    function void check_delivery_ambiguity(int set, longint time_low);
      bit full;
      if (!delivered_any) return;
      if (delivered_time + (overflow.size() > 0 ? RETRY_SLACK : DELIVERY_SLACK) < time_low) return;
      full = 1;
      for (int way = 0; way < 4; way++) begin
        if (!index_valid[set][way]) full = 0;
      end
      if (!full) return;
      for (int way = 0; way < 4; way++) begin
        if (index_offset[set][way][31:8] === delivered_segment) begin
          fail($sformatf("bench: insert into set %0d too close to the delivery of segment %06h to predict",
                         set, delivered_segment));
          return;
        end
      end
    endfunction

    // completions as the transport sends them
    function void completion(int output_index, logic [31:0] offset, bit expect_valid);
      record_item oldest;
      int position;
      // ignored in reset and in the sweep
      if (!core_up) return;
      // completions of records before the last core reset are stale by design
      if (!by_offset.exists(offset)) expect_valid = 0;
      if (inflight.size() == 0 || !in_window(offset)) begin
        fast_stale_completions.count();
        total_completion_errors++;
        if (expect_valid) fail($sformatf("%s completion for %08h is outside the offsets in flight",
                                         output_name(output_index), offset));
        return;
      end
      position = -1;
      foreach (inflight[index]) begin
        if (position < 0) begin
          if (output_index == 0 && !inflight[index].primary_done) position = index;
          if (output_index == 1 && !inflight[index].mirror_done) position = index;
        end
      end
      if (position < 0 || inflight[position].offset !== offset) begin
        fast_protocol_errors.count();
        total_completion_errors++;
        raise_irq(IRQ_PROTOCOL);
        if (expect_valid) fail($sformatf("%s completion for %08h is not the oldest unacknowledged",
                                         output_name(output_index), offset));
        return;
      end
      if (output_index == 0) inflight[position].primary_done = 1;
      else inflight[position].mirror_done = 1;
      while (oldest_acknowledged()) begin
        oldest = inflight.pop_front();
        oldest.completed = now;
        oldest.free_low = now;
        oldest.free_high = now + FREE_SLACK;
        acknowledged.count();
      end
    endfunction

    function bit in_window(logic [31:0] offset);
      logic [31:0] span;
      logic [31:0] distance;
      span = inflight[$].offset - inflight[0].offset;
      distance = offset - inflight[0].offset;
      return distance <= span;
    endfunction

    // summary stream, one accepted beat
    function void summary_valid();
      if (summary_beats.size() == 0 && summary_start < 0) summary_start = now;
    endfunction

    function void summary_beat(logic [63:0] data, bit last);
      summary_beats.push_back(data);
      if (!last) begin
        if (summary_beats[0][63]) begin
          fail("drop report without TLAST on its beat");
          summary_beats.delete();
        end
        return;
      end
      if (summary_beats[0][63]) begin
        if (summary_beats.size() != 1) fail("drop report longer than one beat");
        report_seen(summary_beats[0][31:0]);
      end else begin
        segment_summary();
      end
      summary_beats.delete();
      summary_start = -1;
    endfunction

    function void segment_summary();
      segment_item segment;
      int count;
      longint last_completion;
      count = summary_beats[0][56:48];
      if (closed.size() == 0) begin
        if (head_open() && (disable_close_due || ovf_close_due || !core_enabled)) begin
          if (next_offset[31:8] === head.number) next_offset = {head.number + 24'd1, 8'h00};
          close_head();
          disable_close_due = 0;
          ovf_close_due = 0;
        end
      end
      if (closed.size() == 0) begin
        fail($sformatf("segment summary for segment %06h with %0d records, but no segment is closed",
                       summary_beats[0][23:0], count));
        return;
      end
      segment = closed.pop_front();
      if (summary_beats[0][23:0] !== segment.number || count != segment.entries.size() ||
          summary_beats[0][62:57] !== 0 || summary_beats[0][47:24] !== 0) begin
        fail($sformatf("segment summary first beat %016h, expected segment %06h with %0d records",
                       summary_beats[0], segment.number, segment.entries.size()));
      end
      if (summary_beats.size() != segment.entries.size() + 1) begin
        fail($sformatf("segment summary of segment %06h has %0d beats, expected %0d", segment.number,
                       summary_beats.size(), segment.entries.size() + 1));
      end
      for (int index = 0; index < segment.entries.size() && index + 1 < summary_beats.size(); index++) begin
        if (summary_beats[index + 1] !== segment.entries[index]) begin
          fail($sformatf("segment %06h summary entry %0d is %016h, expected %016h", segment.number, index,
                         summary_beats[index + 1], segment.entries[index]));
        end
      end
      last_completion = 0;
      foreach (segment.records[index]) begin
        if (segment.records[index].completed == 0) begin
          fail($sformatf("segment %06h delivered before offset %08h had both completions", segment.number,
                         segment.records[index].offset));
        end else if (segment.records[index].completed > last_completion) begin
          last_completion = segment.records[index].completed;
        end
      end
      if (summary_start >= 0 && summary_start <= last_completion) begin
        fail($sformatf("segment %06h summary started at cycle %0d, before its last completion at %0d",
                       segment.number, summary_start, last_completion));
      end
      note($sformatf("segment %06h delivered with %0d records", segment.number, segment.entries.size()));
      delivered.count();
      total_deliveries++;
      delivered_any = 1;
      delivered_time = now;
      delivered_segment = segment.number;
      retry_overflow();
      refresh_candidates();
    endfunction

    function void retry_overflow();
      overflow_item remaining[$];
      int count_before;
      count_before = overflow.size();
      foreach (overflow[index]) begin
        if (!index_insert(overflow[index].page, overflow[index].offset, now, now + RETRY_SLACK, 1)) begin
          remaining.push_back(overflow[index]);
        end
      end
      overflow = remaining;
      if (count_before == 8 && overflow.size() < 8 && ovf_close_due) ovf_relieved = now;
    endfunction

    // read checks
    function void read_check_request(logic [35:0] page);
      read_check_item item;
      item = new();
      item.page = page;
      item.accepted = now;
      item.valid_seen = -1;
      rc_open.push_back(item);
      fast_read_checks.count();
      rc_count++;
    endfunction

    function void read_check_valid();
      if (rc_open.size() == 0) begin
        fail("read-check answer with no request outstanding");
        return;
      end
      if (rc_open[0].valid_seen < 0) begin
        longint latency;
        rc_open[0].valid_seen = now;
        latency = now - rc_open[0].accepted - 1;
        if (latency > rc_worst) rc_worst = latency;
        if (rc_bound > 0 && latency > rc_bound) begin
          fail($sformatf("read check of page %09h answered %0d cycles after its request, bound %0d",
                         rc_open[0].page, latency, rc_bound));
        end
      end
    endfunction

    function void read_check_response(logic [1:0] status, logic [31:0] offset);
      read_check_item item;
      if (rc_open.size() == 0) return;
      item = rc_open.pop_front();
      item.status = status;
      item.offset = offset;
      rc_waiting.push_back(item);
    endfunction

    // answers are judged once every record that could have been assigned before them is known
    function void flush_read_checks(bit final_pass);
      longint horizon_time;
      horizon_time = NEVER;
      if (host_pending.size() > 0) horizon_time = host_pending[0].available;
      foreach (candidates[index]) begin
        if (candidates[index].available < horizon_time) horizon_time = candidates[index].available;
      end
      while (rc_waiting.size() > 0) begin
        if (!final_pass && rc_waiting[0].valid_seen >= horizon_time) break;
        judge_read_check(rc_waiting[0]);
        void'(rc_waiting.pop_front());
      end
    endfunction

    function void judge_read_check(read_check_item item);
      longint points[$];
      record_item history[$];
      bit ok;
      if (page_history.exists(item.page)) history = page_history[item.page];
      points.push_back(item.accepted);
      points.push_back(item.valid_seen);
      foreach (history[index]) begin
        points.push_back(history[index].alloc_low);
        points.push_back(history[index].alloc_high + 1);
        points.push_back(history[index].free_low);
        points.push_back(history[index].free_high + 1);
        points.push_back(history[index].evict_low);
        points.push_back(history[index].evict_high + 1);
      end
      ok = 0;
      foreach (points[index]) begin
        if (!ok && points[index] >= item.accepted && points[index] <= item.valid_seen) begin
          ok = answer_possible(history, points[index], item.status, item.offset);
        end
      end
      if (!ok) begin
        fail($sformatf("read check of page %09h (cycles %0d to %0d) answered status %02b offset %08h, expected %s",
                       item.page, item.accepted, item.valid_seen, item.status, item.offset,
                       describe_answers(history)));
      end
    endfunction

    // the answer at time t comes from the newest record allocated by then, which the
    // uncertain allocation times may leave open among several
    function bit answer_possible(record_item history[$], longint t, logic [1:0] status, logic [31:0] offset);
      int certain;
      certain = -1;
      foreach (history[index]) begin
        if (history[index].alloc_high < t) certain = index;
      end
      if (status == STATUS_NOT_INDEXED && offset !== 32'h0) return 0;
      if (status == STATUS_NOT_INDEXED && certain < 0) return 1;
      for (int index = (certain < 0 ? 0 : certain); index < history.size(); index++) begin
        if (history[index].alloc_low <= t) begin
          case (status)
            STATUS_PENDING: begin
              if (history[index].offset === offset && history[index].free_high >= t) return 1;
            end
            STATUS_LOGGED: begin
              if (history[index].offset === offset && history[index].free_low <= t &&
                  history[index].evict_high >= t) return 1;
            end
            STATUS_NOT_INDEXED: begin
              if (history[index].evict_low <= t && history[index].free_low <= t) return 1;
            end
            default: return 0;
          endcase
        end
      end
      return 0;
    endfunction

    function string describe_answers(record_item history[$]);
      string text;
      text = "";
      if (history.size() == 0) return "not indexed";
      foreach (history[index]) begin
        text = {text, $sformatf("[offset %08h alloc %0d..%0d free %0d evict %0d] ", history[index].offset,
                                history[index].alloc_low, history[index].alloc_high, history[index].free_low,
                                history[index].evict_low)};
      end
      return text;
    endfunction

    // end of a run, with everything outstanding resolved
    function void final_checks();
      flush_read_checks(1);
      foreach (candidates[index]) begin
        drop_candidate(candidates[index], 0);
      end
      candidates.delete();
      foreach (horizon_drops[index]) begin
        if (!(horizon_drops[index].possible & OUTCOME_OVERTAKEN)) begin
          fail($sformatf("no drop report for the horizon drop of old offset %08h", horizon_drops[index].old_offset));
        end
      end
      if (host_pending.size() > 0 && core_up && core_enabled) begin
        fail($sformatf("%0d host pages accepted but never sent", host_pending.size()));
      end
    endfunction

  endclass

endpackage
