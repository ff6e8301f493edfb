`timescale 1ns/1ps

// Watches the root-level gate enables after the core reset and through the workload run's idle
// window, the registers on the ungated clock through that window, and the staging macros' writes
// over the whole run. In the window the data lines of every input port change in each cycle while
// their valids are low, which the protocols allow.
module idle_window_probe;

  localparam int GATES = 6;
  localparam int WATCHED = 24;
  localparam int RESET_EDGES = 400;

  string gate_names [GATES] = '{"append", "tracker", "index", "read_check", "mover", "summary"};
  string watched_names [WATCHED] = '{
    "u_append.slice_valid", "u_append.at_page_start", "u_append.accept_index", "u_append.early_possible",
    "u_append.slice_early_last", "u_append.host_tready", "u_append.page_waiting", "u_append.slice_data",
    "u_append.slice_last", "u_append.page_number", "u_tracker.primary_port_valid",
    "u_tracker.mirror_port_valid", "u_tracker.primary_port_offset", "u_tracker.mirror_port_offset",
    "u_read_check.queue_count", "u_read_check.outstanding", "u_read_check.queue_page",
    "u_mover.mv_valid_q", "u_mover.mv_offset_q", "u_mover.list_open_q", "u_mover.list_stamp_q",
    "u_mover.crt_valid_q", "u_mover.crt_data_q", "u_mover.crt_last_q"};

  logic [GATES-1:0] enable;
  logic [255:0]     watched [WATCHED];
  logic [255:0]     last_watched [WATCHED];
  int               changes [WATCHED];
  int               reset_high [GATES];
  bit               reset_open [GATES];
  int               window_high [GATES];
  int               window_last [GATES];
  bit               reset_seen = 0;
  bit               released = 0;
  int               since_release = 0;
  bit               in_window = 0;
  bit               forced = 0;
  int               window_edges = 0;
  int               busy_inputs = 0;
  logic [255:0]     pattern;
  string            staging_names [2] = '{"u_mover.u_staging_low", "u_mover.u_staging_high"};
  int               staging_writes [2];
  int               staging_stores [2];
  int               writes_unstored [2];
  int               stores_unwritten [2];

  assign enable = {lovat_rwl_tb.dut.u_cg_summary.enable, lovat_rwl_tb.dut.u_cg_mover.enable,
                   lovat_rwl_tb.dut.u_cg_read_check.enable, lovat_rwl_tb.dut.u_cg_index.enable,
                   lovat_rwl_tb.dut.u_cg_tracker.enable, lovat_rwl_tb.dut.u_cg_append.enable};

  always_comb begin
    watched[0] = 256'(lovat_rwl_tb.dut.u_append.slice_valid);
    watched[1] = 256'(lovat_rwl_tb.dut.u_append.at_page_start);
    watched[2] = 256'(lovat_rwl_tb.dut.u_append.accept_index);
    watched[3] = 256'(lovat_rwl_tb.dut.u_append.early_possible);
    watched[4] = 256'(lovat_rwl_tb.dut.u_append.slice_early_last);
    watched[5] = 256'(lovat_rwl_tb.dut.u_append.host_tready);
    watched[6] = 256'(lovat_rwl_tb.dut.u_append.page_waiting);
    watched[7] = lovat_rwl_tb.dut.u_append.slice_data;
    watched[8] = 256'(lovat_rwl_tb.dut.u_append.slice_last);
    watched[9] = 256'(lovat_rwl_tb.dut.u_append.page_number);
    watched[10] = 256'(lovat_rwl_tb.dut.u_tracker.primary_port_valid);
    watched[11] = 256'(lovat_rwl_tb.dut.u_tracker.mirror_port_valid);
    watched[12] = 256'(lovat_rwl_tb.dut.u_tracker.primary_port_offset);
    watched[13] = 256'(lovat_rwl_tb.dut.u_tracker.mirror_port_offset);
    watched[14] = 256'(lovat_rwl_tb.dut.u_read_check.queue_count);
    watched[15] = 256'(lovat_rwl_tb.dut.u_read_check.outstanding);
    watched[16] = 256'({lovat_rwl_tb.dut.u_read_check.queue_page[1], lovat_rwl_tb.dut.u_read_check.queue_page[0]});
    watched[17] = 256'(lovat_rwl_tb.dut.u_mover.mv_valid_q);
    watched[18] = 256'(lovat_rwl_tb.dut.u_mover.mv_offset_q);
    watched[19] = 256'(lovat_rwl_tb.dut.u_mover.list_open_q);
    watched[20] = 256'(lovat_rwl_tb.dut.u_mover.list_stamp_q);
    watched[21] = 256'(lovat_rwl_tb.dut.u_mover.crt_valid_q);
    watched[22] = lovat_rwl_tb.dut.u_mover.crt_data_q;
    watched[23] = 256'({lovat_rwl_tb.dut.u_mover.crt_user_q, lovat_rwl_tb.dut.u_mover.crt_last_q});
  end

  // staging writes against the mover's stores
  // Each write enable pin is counted at its macro's own clock pin against the mover's stage_write,
  // not against another macro pin, because a fault on the pins would move both counts alike.
  always @(posedge lovat_rwl_tb.dut.u_mover.u_staging_low.clk) begin
    count_staging(0, lovat_rwl_tb.dut.u_mover.u_staging_low.write_enable, lovat_rwl_tb.dut.u_mover.stage_write);
  end

  always @(posedge lovat_rwl_tb.dut.u_mover.u_staging_high.clk) begin
    count_staging(1, lovat_rwl_tb.dut.u_mover.u_staging_high.write_enable, lovat_rwl_tb.dut.u_mover.stage_write);
  end

  function automatic void count_staging(int macro, logic write_enable, logic store);
    if (write_enable === 1'b1) staging_writes[macro]++;
    if (store === 1'b1) staging_stores[macro]++;
    if (write_enable === 1'b1 && store !== 1'b1) writes_unstored[macro]++;
    if (store === 1'b1 && write_enable !== 1'b1) stores_unwritten[macro]++;
  endfunction

  function automatic bit inputs_valid();
    return lovat_rwl_tb.host_tvalid !== 1'b0 || lovat_rwl_tb.mv_tvalid !== 1'b0 || lovat_rwl_tb.rc_req_valid !== 1'b0
        || lovat_rwl_tb.cpl_pri_valid !== 1'b0 || lovat_rwl_tb.cpl_mir_valid !== 1'b0
        || lovat_rwl_tb.crt_tvalid !== 1'b0;
  endfunction

  // idle data lines, a new pattern a cycle at the bench's own input time
  // The forces are released an eighth of a cycle after the edge that ends the window, ahead of the
  // bench's input time, so that the bench's first transfer after the window carries its own data.
  always @(posedge lovat_rwl_tb.clk) begin
    if (in_window || forced) begin
      #(lovat_rwl_tb.clk_period / 8.0);
      if (lovat_rwl_tb.idle_end_ns > 0.0) begin
        release lovat_rwl_tb.host_tdata;
        release lovat_rwl_tb.host_tuser;
        release lovat_rwl_tb.host_tlast;
        release lovat_rwl_tb.mv_tdata;
        release lovat_rwl_tb.mv_tlast;
        release lovat_rwl_tb.rc_req_page;
        release lovat_rwl_tb.cpl_pri_offset;
        release lovat_rwl_tb.cpl_mir_offset;
        release lovat_rwl_tb.crt_tdata;
        release lovat_rwl_tb.crt_tuser;
        release lovat_rwl_tb.crt_tlast;
        forced = 0;
      end else begin
        #(lovat_rwl_tb.clk_period / 8.0);
        forced = 1;
        pattern = {pattern[254:0], pattern[255] ^ pattern[253] ^ pattern[250] ^ pattern[245]};
        force lovat_rwl_tb.host_tdata = pattern;
        force lovat_rwl_tb.host_tuser = pattern[35:0];
        force lovat_rwl_tb.host_tlast = pattern[36];
        force lovat_rwl_tb.mv_tdata = pattern[127:64];
        force lovat_rwl_tb.mv_tlast = pattern[37];
        force lovat_rwl_tb.rc_req_page = pattern[99:64];
        force lovat_rwl_tb.cpl_pri_offset = pattern[159:128];
        force lovat_rwl_tb.cpl_mir_offset = pattern[191:160];
        force lovat_rwl_tb.crt_tdata = ~pattern;
        force lovat_rwl_tb.crt_tuser = pattern[223:192];
        force lovat_rwl_tb.crt_tlast = pattern[38];
      end
    end
  end

  always @(posedge lovat_rwl_tb.clk) begin
    // gates after the core reset
    if (lovat_rwl_tb.dut.core_reset === 1'b1) begin
      reset_seen = 1;
      released = 0;
      since_release = 0;
      foreach (reset_open[gate]) begin
        reset_open[gate] = 1;
        reset_high[gate] = 0;
      end
    end else if (reset_seen && !released && since_release < RESET_EDGES) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (reset_open[gate] && enable[gate] !== 1'b0) reset_high[gate]++;
        else reset_open[gate] = 0;
      end
      since_release++;
      if (since_release == RESET_EDGES) begin
        released = 1;
        for (int gate = 0; gate < GATES; gate++) begin
          $display("IDLE_WINDOW reset %s high_edges %0d", gate_names[gate], reset_high[gate]);
        end
      end
    end

    // the idle window
    if (!in_window && lovat_rwl_tb.idle_start_ns > 0.0 && lovat_rwl_tb.idle_end_ns == 0.0) begin
      in_window = 1;
      pattern = {8{32'h9E37_79B9}};
      foreach (last_watched[index]) begin
        last_watched[index] = watched[index];
        changes[index] = 0;
      end
      $display("IDLE_WINDOW start %0.1f ns", lovat_rwl_tb.idle_start_ns);
    end else if (in_window) begin
      window_edges++;
      if (inputs_valid()) busy_inputs++;
      for (int gate = 0; gate < GATES; gate++) begin
        if (enable[gate] !== 1'b0) begin
          window_high[gate]++;
          window_last[gate] = window_edges;
        end
      end
      foreach (watched[index]) begin
        if (watched[index] !== last_watched[index]) changes[index]++;
        last_watched[index] = watched[index];
      end
      if (lovat_rwl_tb.idle_end_ns > 0.0) begin
        for (int gate = 0; gate < GATES; gate++) begin
          $display("IDLE_WINDOW gate %s high_edges %0d last_edge %0d", gate_names[gate], window_high[gate],
                   window_last[gate]);
        end
        foreach (watched[index]) begin
          $display("IDLE_WINDOW register %s changes %0d", watched_names[index], changes[index]);
        end
        $display("IDLE_WINDOW end %0.1f ns edges %0d input_valid_edges %0d", lovat_rwl_tb.idle_end_ns, window_edges,
                 busy_inputs);
        in_window = 0;
      end
    end
  end

  final begin
    foreach (staging_names[macro]) begin
      $display("IDLE_WINDOW staging %s write_edges %0d store_edges %0d unstored_writes %0d unwritten_stores %0d",
               staging_names[macro], staging_writes[macro], staging_stores[macro], writes_unstored[macro],
               stores_unwritten[macro]);
    end
    $display("IDLE_WINDOW run end %0.1f ns", $realtime);
  end

endmodule

bind lovat_rwl_tb idle_window_probe u_idle_window ();
