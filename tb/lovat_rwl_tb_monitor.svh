  // port monitor

  longint cycle = 0;
  bit     core_in_reset = 0;
  bit     sweeping = 0;
  longint reset_seen_cycle = 0;
  longint release_cycle = 0;
  bit     open_failure_shown = 0;
  int     monitor_errors = 0;
  realtime last_clk_edge = 0;
  realtime last_hclk_edge = 0;
  bit     edge_check = 0;
  logic [63:0] signature = 64'h0;
  logic [63:0] fabric_signature = 64'h0;
  bit     signature_on = 0;

  // values of the last edge, for the rules that hold a presented transfer
  logic         held_pri_valid = 0;
  logic [255:0] held_pri_tdata;
  logic [31:0]  held_pri_tuser;
  logic         held_pri_tlast;
  logic         held_mir_valid = 0;
  logic [255:0] held_mir_tdata;
  logic [31:0]  held_mir_tuser;
  logic         held_mir_tlast;
  logic         held_sum_valid = 0;
  logic [63:0]  held_sum_tdata;
  logic         held_sum_tlast;
  logic         held_crq_valid = 0;
  logic [31:0]  held_crq_offset;
  logic         held_rsp_valid = 0;
  logic [1:0]   held_rsp_status;
  logic [31:0]  held_rsp_offset;

  function automatic void monitor_fail(string text);
    monitor_errors++;
    if (monitor_errors <= 40) $display("BENCH FAIL: cycle %0d (%0t): %s", cycle, $time, text);
  endfunction

  function automatic logic [63:0] fold(logic [1023:0] value);
    logic [63:0] result;
    result = '0;
    for (int index = 0; index < 16; index++) result ^= value[64*index +: 64];
    return result;
  endfunction

  function automatic bit any_ready();
    return host_tready === 1'b1 || mv_tready === 1'b1 || rc_req_ready === 1'b1 || crt_tready === 1'b1;
  endfunction

  // every output low and every ready low, as a port in reset must be
  function automatic void check_closed(string phase);
    if (host_tready !== 1'b0 || mv_tready !== 1'b0 || rc_req_ready !== 1'b0 || crt_tready !== 1'b0) begin
      monitor_fail($sformatf("a ready is not low %s (host %b mv %b rc %b crt %b)", phase, host_tready, mv_tready,
                             rc_req_ready, crt_tready));
    end
    if (pri_tvalid !== 1'b0 || mir_tvalid !== 1'b0 || sum_tvalid !== 1'b0 || rc_rsp_valid !== 1'b0 ||
        crq_valid !== 1'b0) begin
      monitor_fail($sformatf("a valid output is not low %s (pri %b mir %b sum %b rc %b crq %b)", phase, pri_tvalid,
                             mir_tvalid, sum_tvalid, rc_rsp_valid, crq_valid));
    end
  endfunction

  always @(posedge clk) begin
    last_clk_edge = $realtime;
    cycle++;
    if (model != null) begin
      model.now = cycle;

      // core reset and the sweep
      if (rst_n !== 1'b1) begin
        if (!core_in_reset) begin
          core_in_reset = 1;
          sweeping = 0;
          reset_seen_cycle = cycle;
          model.core_reset_assert();
        end
        if (cycle >= reset_seen_cycle + 3) begin
          check_closed("in reset");
          signature_on = 1;
          edge_check = 1;
        end
      end else if (core_in_reset) begin
        core_in_reset = 0;
        sweeping = 1;
        release_cycle = cycle;
        open_failure_shown = 0;
      end
      if (rst_n === 1'b1 && sweeping) begin
        if (any_ready()) begin
          if (cycle < release_cycle + 256) begin
            monitor_fail($sformatf("a port opened %0d cycles after the reset, before the 256-cycle sweep",
                                   cycle - release_cycle));
          end
          sweeping = 0;
          model.core_ready();
        end else begin
          check_closed("in the sweep");
          if (rc_req_valid && cycle > release_cycle + 256 + 40 && !open_failure_shown) begin
            monitor_fail("the read-check port did not open after the sweep");
            open_failure_shown = 1;
          end
        end
      end

      if (rst_n === 1'b1 && !core_in_reset && !sweeping && model.core_up) begin
        feed_model();
        check_held();
      end
      remember_held();

      if (signature_on) begin
        bit [1023:0] outputs;
        outputs = {pri_tdata, mir_tdata, pri_tuser, mir_tuser, sum_tdata, rc_rsp_offset, crq_offset, pri_tlast,
                   pri_tvalid, mir_tlast, mir_tvalid, sum_tlast, sum_tvalid, rc_rsp_valid, rc_rsp_status, crq_valid,
                   host_tready, mv_tready, rc_req_ready, crt_tready, scan_out};
        signature = {signature[62:0], signature[63]} ^ fold(outputs);
      end
    end
  end

  always @(posedge hclk) begin
    last_hclk_edge = $realtime;
    if (signature_on) begin
      bit [63:0] outputs;
      outputs = {hrdata, 29'h0, hreadyout, hresp, irq};
      fabric_signature = {fabric_signature[62:0], fabric_signature[63]} ^ outputs;
    end
  end

  task automatic feed_model();
    if (cpl_pri_valid) model.completion(0, cpl_pri_offset, !cpl_pri_injected);
    if (cpl_mir_valid) model.completion(1, cpl_mir_offset, !cpl_mir_injected);
    if (host_tvalid && host_tready) model.host_beat(host_tdata, host_tuser, host_tlast);
    if (mv_tvalid) model.move_presented();
    if (mv_tvalid && mv_tready) model.move_beat(mv_tdata, mv_tlast);
    if (crq_valid && crq_ready) model.compaction_request(crq_offset);
    if (crt_tvalid && crt_tready) model.return_beat(crt_tdata, crt_tuser, crt_tlast);
    if (pri_tvalid) model.output_valid(0);
    if (mir_tvalid) model.output_valid(1);
    if (pri_tvalid && pri_tready) model.output_beat(0, pri_tdata, pri_tuser, pri_tlast);
    if (mir_tvalid && mir_tready) model.output_beat(1, mir_tdata, mir_tuser, mir_tlast);
    if (sum_tvalid) model.summary_valid();
    if (sum_tvalid && sum_tready) model.summary_beat(sum_tdata, sum_tlast);
    if (rc_req_valid && rc_req_ready) model.read_check_request(rc_req_page);
    if (rc_rsp_valid) model.read_check_valid();
    if (rc_rsp_valid && rc_rsp_ready) model.read_check_response(rc_rsp_status, rc_rsp_offset);
    model.flush_read_checks(0);
  endtask

  // a presented output transfer holds, unchanged, until it is taken
  task automatic check_held();
    if (held_pri_valid && (pri_tvalid !== 1'b1 || pri_tdata !== held_pri_tdata || pri_tuser !== held_pri_tuser ||
                           pri_tlast !== held_pri_tlast)) begin
      monitor_fail("pri transfer changed or withdrawn before it was taken");
    end
    if (held_mir_valid && (mir_tvalid !== 1'b1 || mir_tdata !== held_mir_tdata || mir_tuser !== held_mir_tuser ||
                           mir_tlast !== held_mir_tlast)) begin
      monitor_fail("mir transfer changed or withdrawn before it was taken");
    end
    if (held_sum_valid && (sum_tvalid !== 1'b1 || sum_tdata !== held_sum_tdata || sum_tlast !== held_sum_tlast)) begin
      monitor_fail("sum transfer changed or withdrawn before it was taken");
    end
    if (held_crq_valid && (crq_valid !== 1'b1 || crq_offset !== held_crq_offset)) begin
      monitor_fail("compaction request changed or withdrawn before it was taken");
    end
    if (held_rsp_valid && (rc_rsp_valid !== 1'b1 || rc_rsp_status !== held_rsp_status ||
                           rc_rsp_offset !== held_rsp_offset)) begin
      monitor_fail("read-check answer changed or withdrawn before it was taken");
    end
  endtask

  task automatic remember_held();
    bit running;
    running = rst_n === 1'b1 && !core_in_reset && !sweeping;
    held_pri_valid = running && pri_tvalid === 1'b1 && pri_tready !== 1'b1;
    held_pri_tdata = pri_tdata;
    held_pri_tuser = pri_tuser;
    held_pri_tlast = pri_tlast;
    held_mir_valid = running && mir_tvalid === 1'b1 && mir_tready !== 1'b1;
    held_mir_tdata = mir_tdata;
    held_mir_tuser = mir_tuser;
    held_mir_tlast = mir_tlast;
    held_sum_valid = running && sum_tvalid === 1'b1 && sum_tready !== 1'b1;
    held_sum_tdata = sum_tdata;
    held_sum_tlast = sum_tlast;
    held_crq_valid = running && crq_valid === 1'b1 && crq_ready !== 1'b1;
    held_crq_offset = crq_offset;
    held_rsp_valid = running && rc_rsp_valid === 1'b1 && rc_rsp_ready !== 1'b1;
    held_rsp_status = rc_rsp_status;
    held_rsp_offset = rc_rsp_offset;
  endtask

  // registered outputs change only on an edge of their own clock
  always @(pri_tdata or pri_tuser or pri_tlast or pri_tvalid or mir_tdata or mir_tuser or mir_tlast or mir_tvalid or
           sum_tdata or sum_tlast or sum_tvalid or rc_rsp_valid or rc_rsp_status or rc_rsp_offset or crq_valid or
           crq_offset or host_tready or mv_tready or rc_req_ready or crt_tready) begin
    if (edge_check && $realtime != last_clk_edge) begin
      monitor_fail($sformatf("a core output changed at %0t, between clk edges", $realtime));
    end
  end

  always @(hrdata or hreadyout or hresp or irq) begin
    if (edge_check && $realtime != last_hclk_edge) begin
      monitor_fail($sformatf("a register-file output changed at %0t, between hclk edges", $realtime));
    end
  end
