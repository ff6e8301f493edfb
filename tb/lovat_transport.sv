`timescale 1ns/1ps

module lovat_transport
  import lovat_tb_pkg::*;
#(
  parameter logic [63:0] SEED_SALT = 64'h7472_616E
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] pri_tdata,
  input  logic [31:0]  pri_tuser,
  input  logic         pri_tlast,
  input  logic         pri_tvalid,
  output logic         pri_tready,
  input  logic [255:0] mir_tdata,
  input  logic [31:0]  mir_tuser,
  input  logic         mir_tlast,
  input  logic         mir_tvalid,
  output logic         mir_tready,

  output logic         cpl_pri_valid,
  output logic [31:0]  cpl_pri_offset,
  output logic         cpl_pri_injected,
  output logic         cpl_mir_valid,
  output logic [31:0]  cpl_mir_offset,
  output logic         cpl_mir_injected,

  input  logic         crq_valid,
  output logic         crq_ready,
  input  logic [31:0]  crq_offset,
  output logic [255:0] crt_tdata,
  output logic [31:0]  crt_tuser,
  output logic         crt_tlast,
  output logic         crt_tvalid,
  input  logic         crt_tready
);

  // knobs set by the tests
  int          primary_ready_percent = 100;
  int          mirror_ready_percent = 100;
  int          round_trip_low = 40;
  int          round_trip_high = 40;
  bit          hold_completions = 0;
  bit          continue_after_reset = 0;
  int          request_ready_percent = 100;
  int          return_latency = 12;
  int          return_valid_percent = 100;
  int          corrupt_next[$];
  logic [31:0] inject_primary[$];
  logic [31:0] inject_mirror[$];

  // what the transport has seen
  longint      cycle = 0;
  beat_t       pool[logic [31:0]][$];
  beat_t       capture[$];
  logic [31:0] capture_offset = '0;
  logic [31:0] due_primary_offset[$];
  longint      due_primary_time[$];
  logic [31:0] due_mirror_offset[$];
  longint      due_mirror_time[$];
  logic [31:0] requests[$];
  longint      request_time[$];
  int          records_received = 0;
  int          returns_sent = 0;

  // return in progress
  bit          returning = 0;
  beat_t       return_data[$];
  int          return_position = 0;
  logic [31:0] return_tuser = '0;

  lovat_random random;

  initial begin
    pri_tready = 0;
    mir_tready = 0;
    cpl_pri_valid = 0;
    cpl_pri_offset = '0;
    cpl_pri_injected = 0;
    cpl_mir_valid = 0;
    cpl_mir_offset = '0;
    cpl_mir_injected = 0;
    crq_ready = 0;
    crt_tdata = '0;
    crt_tuser = '0;
    crt_tlast = 0;
    crt_tvalid = 0;
  end

  function automatic void reseed(logic [63:0] seed);
    random = new(seed ^ SEED_SALT);
  endfunction

  function automatic int round_trip();
    return random.range(round_trip_low, round_trip_high);
  endfunction

  function automatic void abandon();
    capture.delete();
    due_primary_offset.delete();
    due_primary_time.delete();
    due_mirror_offset.delete();
    due_mirror_time.delete();
    requests.delete();
    request_time.delete();
    inject_primary.delete();
    inject_mirror.delete();
    returning = 0;
  endfunction

  function automatic void start_return();
    int corruption;
    int beat_index;
    int bit_index;
    logic [31:0] offset;
    offset = requests.pop_front();
    void'(request_time.pop_front());
    corruption = corrupt_next.size() > 0 ? corrupt_next.pop_front() : 0;
    return_data.delete();
    if (pool.exists(offset)) begin
      return_data = pool[offset];
    end else begin
      for (int beat_index = 0; beat_index < 129; beat_index++) return_data.push_back('0);
    end
    return_tuser = offset;
    beat_index = random.range(0, 127);
    bit_index = random.range(0, 255);
    case (corruption)
      1: return_data[beat_index][bit_index] = !return_data[beat_index][bit_index];
      2: return_data[128][95:64] = offset ^ 32'h0000_0100;
      3: begin
        // a stale return with another offset, and the real one after it
        return_tuser = offset ^ 32'h0001_0000;
        requests.push_front(offset);
        request_time.push_front(cycle);
      end
      4: begin
        // a return cut short by TLAST, and the real one after it
        while (return_data.size() > 100) void'(return_data.pop_back());
        requests.push_front(offset);
        request_time.push_front(cycle);
      end
      5: begin
        // a return that runs past its header beat
        for (int extra = 0; extra < 6; extra++) return_data.push_back(random.beat());
      end
      default: ;
    endcase
    returning = 1;
    return_position = 0;
  endfunction

  // the completion is sampled by the engine on the edge that ends the round trip
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      capture.delete();
      if (!continue_after_reset) abandon();
    end

    // records and their header beats
    if (rst_n && pri_tvalid && pri_tready) begin
      capture.push_back(pri_tdata);
      capture_offset = pri_tuser;
      if (pri_tlast) begin
        pool[pri_tuser] = capture;
        capture.delete();
        records_received++;
        due_primary_offset.push_back(pri_tuser);
        due_primary_time.push_back(cycle + round_trip());
      end
    end
    if (rst_n && mir_tvalid && mir_tready && mir_tlast) begin
      due_mirror_offset.push_back(mir_tuser);
      due_mirror_time.push_back(cycle + round_trip());
    end

    // completions, one a cycle on each output
    cpl_pri_valid <= 0;
    cpl_pri_injected <= 0;
    if (inject_primary.size() > 0) begin
      cpl_pri_valid <= 1;
      cpl_pri_injected <= 1;
      cpl_pri_offset <= inject_primary.pop_front();
    end else if (!hold_completions && due_primary_time.size() > 0 && due_primary_time[0] <= cycle + 1) begin
      cpl_pri_valid <= 1;
      cpl_pri_offset <= due_primary_offset.pop_front();
      void'(due_primary_time.pop_front());
    end
    cpl_mir_valid <= 0;
    cpl_mir_injected <= 0;
    if (inject_mirror.size() > 0) begin
      cpl_mir_valid <= 1;
      cpl_mir_injected <= 1;
      cpl_mir_offset <= inject_mirror.pop_front();
    end else if (!hold_completions && due_mirror_time.size() > 0 && due_mirror_time[0] <= cycle + 1) begin
      cpl_mir_valid <= 1;
      cpl_mir_offset <= due_mirror_offset.pop_front();
      void'(due_mirror_time.pop_front());
    end

    // output backpressure
    pri_tready <= random.chance(primary_ready_percent);
    mir_tready <= random.chance(mirror_ready_percent);

    // compaction requests
    if (rst_n && crq_valid && crq_ready) begin
      requests.push_back(crq_offset);
      request_time.push_back(cycle);
    end
    crq_ready <= rst_n && random.chance(request_ready_percent);

    // compaction returns, 129 beats in request order
    if (crt_tvalid && crt_tready) begin
      return_position++;
      if (return_position == return_data.size()) begin
        returning = 0;
        returns_sent++;
      end
    end
    if (!returning && requests.size() > 0 && request_time[0] + return_latency <= cycle) begin
      start_return();
    end
    if (crt_tvalid && !crt_tready) begin
      // a presented beat holds until it is taken
    end else if (returning && random.chance(return_valid_percent)) begin
      crt_tvalid <= 1;
      crt_tdata <= return_data[return_position];
      crt_tuser <= return_tuser;
      crt_tlast <= (return_position == return_data.size() - 1);
    end else begin
      crt_tvalid <= 0;
      crt_tlast <= 0;
    end
    if (!rst_n && !continue_after_reset) begin
      crt_tvalid <= 0;
      crt_tlast <= 0;
    end
  end

endmodule
