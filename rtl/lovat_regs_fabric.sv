module lovat_regs_fabric
  import lovat_pkg::*;
(
  input  logic               hclk,
  input  logic               fabric_reset,

  // AHB-Lite slave
  input  logic               hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]        haddr,
  input  logic [1:0]         htrans,
  input  logic               hwrite,
  input  logic [2:0]         hsize,
  input  logic [31:0]        hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               hready,
  output logic [31:0]        hrdata,
  output logic               hreadyout,
  output logic               hresp,
  output logic               irq,

  // to the core half
  output logic               fabric_in_reset,
  output logic               cfg_toggle,
  output logic [SEGMENT_W:0] cfg_hold,
  output logic               snap_request,
  output logic [5:0]         event_seen,
  output logic [2:0]         flag_seen,

  // from the core half
  input  logic               core_in_reset,
  input  logic               core_busy,
  input  logic               cfg_seen,
  input  logic               snap_done,
  input  logic [268:0]       snap_copy,
  input  logic [5:0]         event_toggle,
  input  logic [2:0]         flag_toggle
);

  localparam int SLOW_EVENTS = 6;
  localparam int IRQ_SOURCES = 3;
  localparam int SNAP_WORDS = 8;
  localparam int OCCUPANCY_W = 13;
  localparam int SNAP_W = 32 * SNAP_WORDS + OCCUPANCY_W;
  localparam int COUNTER_W = 64;
  localparam logic [31:0] ID_VALUE = 32'h4C52_0100;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_START = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] ADDR_SNAPSHOT = 10'h006;
  localparam logic [9:0] ADDR_SNAP = 10'h010;
  localparam logic [9:0] ADDR_SNAP_LAST = 10'h018;
  localparam logic [9:0] ADDR_COUNTER = 10'h040;

  // synchronizers
  logic [1:0]                                   status_sync;
  logic [SLOW_EVENTS+IRQ_SOURCES+1:0]           toggle_sync;
  logic                                         core_reset_seen;
  logic                                         core_busy_seen;
  logic                                         cfg_ack;
  logic                                         snap_done_sync;
  logic [SLOW_EVENTS-1:0]                       event_sync;
  logic [IRQ_SOURCES-1:0]                       flag_sync;

  lovat_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (hclk),
    .d   ({core_busy, core_in_reset}),
    .q   (status_sync)
  );

  lovat_sync #(
    .WIDTH (SLOW_EVENTS + IRQ_SOURCES + 2)
  ) u_toggle_sync (
    .clk (hclk),
    .d   ({flag_toggle, event_toggle, snap_done, cfg_seen}),
    .q   (toggle_sync)
  );

  assign core_reset_seen = status_sync[0];
  assign core_busy_seen = status_sync[1];
  assign cfg_ack = toggle_sync[0];
  assign snap_done_sync = toggle_sync[1];
  assign event_sync = toggle_sync[SLOW_EVENTS+1:2];
  assign flag_sync = toggle_sync[SLOW_EVENTS+IRQ_SOURCES+1:SLOW_EVENTS+2];

  // handshakes are abandoned while either side is in reset
  // a sender clears its toggle only while both sides are in reset, where the receiver reloads too,
  // so that a reset of one side alone never shows the other side a toggle that was not sent
  logic handshake_reset;
  logic joint_reset;

  assign handshake_reset = fabric_reset || core_reset_seen;
  assign joint_reset = fabric_reset && core_reset_seen;

  always_ff @(posedge hclk) begin
    fabric_in_reset <= fabric_reset;
  end

  // address phase
  // A transfer sampled while fabric_reset is still high, on the edges after hresetn rises, ends with
  // ERROR and has no effect, because the logic behind the port is still in reset.
  logic       address_phase;
  logic [9:0] word_address;
  logic       word_size;
  logic       core_state;
  logic       core_error;
  logic       access_error;
  logic       read_access;
  logic       write_access;

  assign address_phase = hsel && htrans[1] && hready;
  assign word_address = haddr[11:2];
  assign word_size = hsize == 3'b010;
  assign core_state = hwrite ? (word_address == ADDR_SNAPSHOT)
                             : ((word_address >= ADDR_SNAP) && (word_address <= ADDR_SNAP_LAST));
  assign core_error = word_size && core_state && core_busy_seen;
  assign access_error = address_phase && (fabric_reset || core_error);
  assign read_access = address_phase && !hwrite && !access_error;
  assign write_access = address_phase && hwrite && word_size && !access_error;

  // data phase of a write
  logic       write_pending_q;
  logic [9:0] write_address_q;
  logic       write_ctrl;
  logic       write_start;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_snapshot;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      write_pending_q <= 1'b0;
    end else begin
      write_pending_q <= write_access;
    end
  end

  always_ff @(posedge hclk) begin
    if (write_access) begin
      write_address_q <= word_address;
    end
  end

  assign write_ctrl = write_pending_q && (write_address_q == ADDR_CTRL);
  assign write_start = write_pending_q && (write_address_q == ADDR_START);
  assign write_irq_status = write_pending_q && (write_address_q == ADDR_IRQ_STATUS);
  assign write_irq_enable = write_pending_q && (write_address_q == ADDR_IRQ_ENABLE);
  assign write_snapshot = write_pending_q && (write_address_q == ADDR_SNAPSHOT);

  // arrivals from the core half
  logic [SLOW_EVENTS-1:0] event_arrival;
  logic [SLOW_EVENTS-1:0] event_arrival_q;
  logic [IRQ_SOURCES-1:0] flag_arrival;
  logic                   snap_done_seen_q;
  logic                   snap_arrival;

  assign event_arrival = handshake_reset ? '0 : (event_sync ^ event_seen);
  assign flag_arrival = handshake_reset ? '0 : (flag_sync ^ flag_seen);
  assign snap_arrival = !handshake_reset && (snap_done_sync != snap_done_seen_q);

  // receivers always follow their synchronizers and act only outside a reset
  always_ff @(posedge hclk) begin
    event_seen <= event_sync;
    flag_seen <= flag_sync;
    snap_done_seen_q <= snap_done_sync;
  end

  // arrivals registered ahead of the 64-bit increments
  always_ff @(posedge hclk) begin
    event_arrival_q <= event_arrival;
  end

  // register next values, also read back so that a read just after a write sees it
  logic                   ctrl_enable_q;
  logic                   ctrl_enable_next;
  logic [SEGMENT_W-1:0]   start_segment_q;
  logic [SEGMENT_W-1:0]   start_segment_next;
  logic [IRQ_SOURCES-1:0] irq_status_q;
  logic [IRQ_SOURCES-1:0] irq_status_next;
  logic [IRQ_SOURCES-1:0] irq_enable_q;
  logic [IRQ_SOURCES-1:0] irq_enable_next;
  logic [COUNTER_W-1:0]   counter_q [SLOW_EVENTS];
  logic [COUNTER_W-1:0]   counter_next [SLOW_EVENTS];
  logic [31:0]            counter_high_q;
  logic [31:0]            counter_high_next;
  logic [31:0]            snap_q [SNAP_WORDS];
  logic [31:0]            snap_next [SNAP_WORDS];
  logic [OCCUPANCY_W-1:0] occupancy_q;
  logic [OCCUPANCY_W-1:0] occupancy_next;
  logic                   snap_busy_q;
  logic                   snap_busy_view;
  logic                   snap_busy_next;
  logic                   snap_capture;
  logic                   snapshot_start;

  assign snapshot_start = write_snapshot && !snap_busy_q && !handshake_reset;
  assign snap_capture = snap_arrival && snap_busy_q;

  always_comb begin
    ctrl_enable_next = ctrl_enable_q;
    if (write_ctrl) begin
      ctrl_enable_next = hwdata[0];
    end
    if (core_reset_seen) begin
      ctrl_enable_next = 1'b0;
    end

    start_segment_next = start_segment_q;
    if (write_start) begin
      start_segment_next = hwdata[31:8];
    end

    irq_enable_next = irq_enable_q;
    if (write_irq_enable) begin
      irq_enable_next = hwdata[IRQ_SOURCES-1:0];
    end

    irq_status_next = irq_status_q;
    if (write_irq_status) begin
      irq_status_next = irq_status_q & ~hwdata[IRQ_SOURCES-1:0];
    end
    irq_status_next = irq_status_next | flag_arrival;

    for (int i = 0; i < SLOW_EVENTS; i++) begin
      counter_next[i] = counter_q[i] + COUNTER_W'(event_arrival_q[i]);
    end

    // a low-word read latches the same counter's high word for the next read of a high word
    counter_high_next = counter_high_q;
    for (int i = 0; i < SLOW_EVENTS; i++) begin
      if (read_access && word_size && (word_address == ADDR_COUNTER + 10'(2 * i))) begin
        counter_high_next = counter_q[i][COUNTER_W-1:32];
      end
    end

    // held snapshot, captured without a synchronizer
    // The copy must be steady at the capture edge. The core loads it one clk cycle before it toggles
    // done, and the 1.0 ns crossing bound brings it here within that cycle, so it is steady at the two
    // hclk edges that pass the toggle through the synchronizer and at this one. It changes again only
    // on the third clk edge after the next request toggle, which leaves on the following hclk edge at
    // the earliest.
    for (int k = 0; k < SNAP_WORDS; k++) begin
      snap_next[k] = snap_capture ? snap_copy[32*k +: 32] : snap_q[k];
    end
    occupancy_next = snap_capture ? snap_copy[SNAP_W-1 -: OCCUPANCY_W] : occupancy_q;

    // busy reads clear in the cycle in which the snapshot registers show the new copy
    snap_busy_view = snap_busy_q;
    if (snapshot_start) begin
      snap_busy_view = 1'b1;
    end
    if (core_reset_seen) begin
      snap_busy_view = 1'b0;
    end
    snap_busy_next = snap_busy_view && !snap_capture;
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      ctrl_enable_q <= 1'b0;
      start_segment_q <= '0;
      irq_status_q <= '0;
      irq_enable_q <= '0;
      occupancy_q <= '0;
      snap_busy_q <= 1'b0;
      counter_high_q <= '0;
      for (int i = 0; i < SLOW_EVENTS; i++) begin
        counter_q[i] <= '0;
      end
      for (int k = 0; k < SNAP_WORDS; k++) begin
        snap_q[k] <= '0;
      end
    end else begin
      ctrl_enable_q <= ctrl_enable_next;
      start_segment_q <= start_segment_next;
      irq_status_q <= irq_status_next;
      irq_enable_q <= irq_enable_next;
      occupancy_q <= occupancy_next;
      snap_busy_q <= snap_busy_next;
      counter_high_q <= counter_high_next;
      for (int i = 0; i < SLOW_EVENTS; i++) begin
        counter_q[i] <= counter_next[i];
      end
      for (int k = 0; k < SNAP_WORDS; k++) begin
        snap_q[k] <= snap_next[k];
      end
    end
  end

  // snapshot request
  always_ff @(posedge hclk) begin
    if (joint_reset) begin
      snap_request <= 1'b0;
    end else if (snapshot_start) begin
      snap_request <= !snap_request;
    end
  end

  // configuration transfer, hold register loaded one cycle before the toggle
  logic cfg_dirty_q;
  logic cfg_loading_q;
  logic cfg_start;
  logic cfg_in_sync;

  assign cfg_start = !handshake_reset && cfg_dirty_q && !cfg_loading_q && (cfg_ack == cfg_toggle);
  assign cfg_in_sync = !cfg_dirty_q && !cfg_loading_q && (cfg_ack == cfg_toggle) && !core_reset_seen;

  always_ff @(posedge hclk) begin
    if (handshake_reset) begin
      cfg_dirty_q <= 1'b1;
      cfg_loading_q <= 1'b0;
    end else begin
      cfg_dirty_q <= write_ctrl || write_start || (cfg_dirty_q && !cfg_start);
      cfg_loading_q <= cfg_start;
    end
  end

  always_ff @(posedge hclk) begin
    if (joint_reset) begin
      cfg_toggle <= 1'b0;
    end else if (cfg_loading_q && !handshake_reset) begin
      cfg_toggle <= !cfg_toggle;
    end
  end

  always_ff @(posedge hclk) begin
    if (cfg_start) begin
      cfg_hold <= {ctrl_enable_q, start_segment_q};
    end
  end

  // read data
  logic [31:0] read_value;
  logic [31:0] status_value;

  assign status_value = {29'd0, snap_busy_view, cfg_in_sync, core_busy_seen};

  always_comb begin
    read_value = '0;
    if (word_size) begin
      case (word_address)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_CTRL: read_value = {31'd0, ctrl_enable_next};
        ADDR_START: read_value = {start_segment_next, 8'h00};
        ADDR_STATUS: read_value = status_value;
        ADDR_IRQ_STATUS: read_value = {29'd0, irq_status_next};
        ADDR_IRQ_ENABLE: read_value = {29'd0, irq_enable_next};
        ADDR_SNAPSHOT: read_value = {31'd0, snap_busy_view};
        default: read_value = '0;
      endcase
      for (int i = 0; i < SLOW_EVENTS; i++) begin
        if (word_address == ADDR_COUNTER + 10'(2 * i)) begin
          read_value = counter_q[i][31:0];
        end
        if (word_address == ADDR_COUNTER + 10'(2 * i + 1)) begin
          read_value = counter_high_q;
        end
      end
      for (int k = 0; k < SNAP_WORDS; k++) begin
        if (word_address == ADDR_SNAP + 10'(k)) begin
          read_value = snap_q[k];
        end
      end
      if (word_address == ADDR_SNAP_LAST) begin
        read_value = {15'd0, occupancy_q[12], 4'd0, occupancy_q[11:0]};
      end
    end
  end

  // read data
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      hrdata <= '0;
    end else if (read_access) begin
      hrdata <= read_value;
    end
  end

  // response, with the two-cycle error
  // The fabric reset must not force these two flops to OKAY, or a transfer sampled in the reset's
  // last cycles would be answered OKAY without effect. The master is idle while hresetn is low, so
  // from any state they reach hreadyout high and OKAY on the second hclk edge without a transfer.
  always_ff @(posedge hclk) begin
    hreadyout <= !access_error;
    hresp <= access_error || !hreadyout;
  end

  // interrupt
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status_q & irq_enable_q);
    end
  end

endmodule
