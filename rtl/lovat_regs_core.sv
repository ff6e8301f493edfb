module lovat_regs_core
  import lovat_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 index_ready,

  // configuration
  output logic                 cfg_enable,
  output logic [OFFSET_W-1:0]  cfg_start_offset,

  // events
  input  logic                 evt_appended,
  input  logic                 evt_moved,
  input  logic                 evt_drop_overtaken,
  input  logic                 evt_drop_horizon,
  input  logic                 evt_acknowledged,
  input  logic                 evt_delivered,
  input  logic                 evt_read_check,
  input  logic                 evt_stale_completion,
  input  logic                 evt_protocol_error,
  input  logic                 evt_stale_return,
  input  logic                 evt_crc_error,
  input  logic                 evt_header_error,

  // snapshot sources
  input  logic [OFFSET_W-1:0]  next_offset,
  input  logic [OFFSET_W-1:0]  trk_oldest_offset,
  input  logic [7:0]           trk_count,
  input  logic [3:0]           ovf_count,
  input  logic                 horizon_valid,

  // from the fabric half
  input  logic                 fabric_in_reset,
  input  logic                 cfg_toggle,
  input  logic [SEGMENT_W:0]   cfg_hold,
  input  logic                 snap_request,
  input  logic [5:0]           event_seen,
  input  logic [2:0]           flag_seen,

  // to the fabric half
  output logic                 core_in_reset,
  output logic                 core_busy,
  output logic                 cfg_seen,
  output logic                 snap_done,
  output logic [268:0]         snap_copy,
  output logic [5:0]           event_toggle,
  output logic [2:0]           flag_toggle
);

  localparam int SLOW_EVENTS = 6;
  localparam int FAST_EVENTS = 6;
  localparam int IRQ_SOURCES = 3;
  localparam int CREDIT_W = 8;

  // synchronizers
  logic [SLOW_EVENTS+IRQ_SOURCES+2:0] toggle_sync;
  logic [SEGMENT_W:0]                 cfg_hold_sync;
  logic                               fabric_reset_seen;
  logic                               cfg_toggle_sync;
  logic                               snap_request_sync;
  logic [SLOW_EVENTS-1:0]             event_ack;
  logic [IRQ_SOURCES-1:0]             flag_ack;

  lovat_sync #(
    .WIDTH (SLOW_EVENTS + IRQ_SOURCES + 3)
  ) u_toggle_sync (
    .clk (clk),
    .d   ({flag_seen, event_seen, snap_request, cfg_toggle, fabric_in_reset}),
    .q   (toggle_sync)
  );

  lovat_sync #(
    .WIDTH (SEGMENT_W + 1)
  ) u_hold_sync (
    .clk (clk),
    .d   (cfg_hold),
    .q   (cfg_hold_sync)
  );

  assign fabric_reset_seen = toggle_sync[0];
  assign cfg_toggle_sync = toggle_sync[1];
  assign snap_request_sync = toggle_sync[2];
  assign event_ack = toggle_sync[SLOW_EVENTS+2:3];
  assign flag_ack = toggle_sync[SLOW_EVENTS+IRQ_SOURCES+2:SLOW_EVENTS+3];

  // handshakes are abandoned while either side is in reset
  // a sender clears its toggle only while both sides are in reset, where the receiver reloads too,
  // so that a reset of one side alone never shows the other side a toggle that was not sent
  logic handshake_reset;
  logic joint_reset;

  assign handshake_reset = core_reset || fabric_reset_seen;
  assign joint_reset = core_reset && fabric_reset_seen;

  always_ff @(posedge clk) begin
    core_in_reset <= core_reset;
    core_busy <= core_reset || !index_ready;
  end

  // configuration receiver
  logic                 cfg_load;
  logic [SEGMENT_W-1:0] start_segment_q;

  assign cfg_load = !handshake_reset && (cfg_toggle_sync != cfg_seen);
  assign cfg_start_offset = {start_segment_q, 8'h00};

  always_ff @(posedge clk) begin
    cfg_seen <= cfg_toggle_sync;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_enable <= 1'b0;
      start_segment_q <= '0;
    end else if (cfg_load) begin
      cfg_enable <= cfg_hold_sync[SEGMENT_W];
      start_segment_q <= cfg_hold_sync[SEGMENT_W-1:0];
    end
  end

  // fast event counters, pulses registered before the increment
  // each counter is two 16-bit halves with the upper one a cycle behind, to keep the increment short
  // at 1 GHz, and the snapshot adds the pending carry so that it reads the exact count
  logic [FAST_EVENTS-1:0] fast_event_q;
  logic [FAST_EVENTS-1:0] fast_carry_q;
  logic [15:0]            fast_low_q [FAST_EVENTS];
  logic [15:0]            fast_high_q [FAST_EVENTS];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fast_event_q <= '0;
    end else begin
      fast_event_q <= {evt_header_error, evt_crc_error, evt_stale_return,
                       evt_protocol_error, evt_stale_completion, evt_read_check};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FAST_EVENTS; i++) begin
      if (core_reset) begin
        fast_carry_q[i] <= 1'b0;
        fast_low_q[i] <= '0;
        fast_high_q[i] <= '0;
      end else begin
        fast_carry_q[i] <= fast_event_q[i] && (fast_low_q[i] == 16'hFFFF);
        if (fast_event_q[i]) begin
          fast_low_q[i] <= fast_low_q[i] + 16'd1;
        end
        if (fast_carry_q[i]) begin
          fast_high_q[i] <= fast_high_q[i] + 16'd1;
        end
      end
    end
  end

  // snapshot, copy held from one request to the next
  // The fabric half captures the copy without a synchronizer, so it is loaded only when a request
  // arrives, and the fabric sends the next request only after its capture or after a reset.
  logic snap_request_seen_q;
  logic snap_request_change;
  logic snap_arrival;
  logic snap_flip_q;

  assign snap_request_change = snap_request_sync != snap_request_seen_q;
  assign snap_arrival = !handshake_reset && snap_request_change;

  always_ff @(posedge clk) begin
    snap_request_seen_q <= snap_request_sync;
  end

  // the copy may also be taken in a reset, since only the done toggle tells the fabric to read it
  always_ff @(posedge clk) begin
    if (snap_request_change) begin
      for (int i = 0; i < FAST_EVENTS; i++) begin
        snap_copy[32*i +: 32] <= {fast_high_q[i] + 16'(fast_carry_q[i]), fast_low_q[i]};
      end
      snap_copy[32*FAST_EVENTS +: 32] <= next_offset;
      snap_copy[32*FAST_EVENTS+32 +: 32] <= trk_oldest_offset;
      snap_copy[32*FAST_EVENTS+64 +: 13] <= {horizon_valid, ovf_count, trk_count};
    end
  end

  always_ff @(posedge clk) begin
    snap_flip_q <= snap_arrival;
  end

  always_ff @(posedge clk) begin
    if (joint_reset) begin
      snap_done <= 1'b0;
    end else if (snap_flip_q && !handshake_reset) begin
      snap_done <= !snap_done;
    end
  end

  // slow events, one toggle per credit
  logic [SLOW_EVENTS-1:0] slow_event;
  logic [SLOW_EVENTS-1:0] event_send;
  logic [CREDIT_W-1:0]    credit_q [SLOW_EVENTS];

  assign slow_event = {evt_delivered, evt_acknowledged, evt_drop_horizon,
                       evt_drop_overtaken, evt_moved, evt_appended};

  always_comb begin
    for (int i = 0; i < SLOW_EVENTS; i++) begin
      event_send[i] = !handshake_reset && (credit_q[i] != '0) && (event_ack[i] == event_toggle[i]);
    end
  end

  // a full credit counter stops counting rather than wrap
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOW_EVENTS; i++) begin
      if (handshake_reset) begin
        credit_q[i] <= '0;
      end else if (slow_event[i] && !event_send[i]) begin
        if (credit_q[i] != '1) begin
          credit_q[i] <= credit_q[i] + 1'b1;
        end
      end else if (!slow_event[i] && event_send[i]) begin
        credit_q[i] <= credit_q[i] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOW_EVENTS; i++) begin
      if (joint_reset) begin
        event_toggle[i] <= 1'b0;
      end else if (event_send[i]) begin
        event_toggle[i] <= !event_toggle[i];
      end
    end
  end

  // interrupt sources, sticky until sent
  logic [IRQ_SOURCES-1:0] irq_event;
  logic [IRQ_SOURCES-1:0] flag_pending_q;
  logic [IRQ_SOURCES-1:0] flag_send;

  assign irq_event = {evt_header_error, evt_crc_error, evt_protocol_error};
  assign flag_send = handshake_reset ? '0 : (flag_pending_q & ~(flag_ack ^ flag_toggle));

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      flag_pending_q <= '0;
    end else begin
      flag_pending_q <= irq_event | (flag_pending_q & ~flag_send);
    end
  end

  always_ff @(posedge clk) begin
    if (joint_reset) begin
      flag_toggle <= '0;
    end else begin
      flag_toggle <= flag_toggle ^ flag_send;
    end
  end

endmodule
