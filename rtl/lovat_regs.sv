module lovat_regs
  import lovat_pkg::*;
(
  input  logic                 hclk,
  input  logic                 fabric_reset,
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 index_ready,

  // AHB-Lite slave
  input  logic                 hsel,
  input  logic [11:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]           hburst,
  input  logic [3:0]           hprot,
  input  logic                 hmastlock,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic [31:0]          hrdata,
  output logic                 hreadyout,
  output logic                 hresp,
  output logic                 irq,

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
  input  logic                 horizon_valid
);

  // crossings between the halves
  localparam int SLOW_EVENTS = 6;
  localparam int IRQ_SOURCES = 3;
  localparam int SNAP_W = 269;

  logic                   fabric_in_reset;
  logic                   cfg_toggle;
  logic [SEGMENT_W:0]     cfg_hold;
  logic                   snap_request;
  logic [SLOW_EVENTS-1:0] event_seen;
  logic [IRQ_SOURCES-1:0] flag_seen;
  logic                   core_in_reset;
  logic                   core_busy;
  logic                   cfg_seen;
  logic                   snap_done;
  logic [SNAP_W-1:0]      snap_copy;
  logic [SLOW_EVENTS-1:0] event_toggle;
  logic [IRQ_SOURCES-1:0] flag_toggle;

  lovat_regs_fabric u_fabric (
    .hclk            (hclk),
    .fabric_reset    (fabric_reset),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .fabric_in_reset (fabric_in_reset),
    .cfg_toggle      (cfg_toggle),
    .cfg_hold        (cfg_hold),
    .snap_request    (snap_request),
    .event_seen      (event_seen),
    .flag_seen       (flag_seen),
    .core_in_reset   (core_in_reset),
    .core_busy       (core_busy),
    .cfg_seen        (cfg_seen),
    .snap_done       (snap_done),
    .snap_copy       (snap_copy),
    .event_toggle    (event_toggle),
    .flag_toggle     (flag_toggle)
  );

  lovat_regs_core u_core (
    .clk                  (clk),
    .core_reset           (core_reset),
    .index_ready          (index_ready),
    .cfg_enable           (cfg_enable),
    .cfg_start_offset     (cfg_start_offset),
    .evt_appended         (evt_appended),
    .evt_moved            (evt_moved),
    .evt_drop_overtaken   (evt_drop_overtaken),
    .evt_drop_horizon     (evt_drop_horizon),
    .evt_acknowledged     (evt_acknowledged),
    .evt_delivered        (evt_delivered),
    .evt_read_check       (evt_read_check),
    .evt_stale_completion (evt_stale_completion),
    .evt_protocol_error   (evt_protocol_error),
    .evt_stale_return     (evt_stale_return),
    .evt_crc_error        (evt_crc_error),
    .evt_header_error     (evt_header_error),
    .next_offset          (next_offset),
    .trk_oldest_offset    (trk_oldest_offset),
    .trk_count            (trk_count),
    .ovf_count            (ovf_count),
    .horizon_valid        (horizon_valid),
    .fabric_in_reset      (fabric_in_reset),
    .cfg_toggle           (cfg_toggle),
    .cfg_hold             (cfg_hold),
    .snap_request         (snap_request),
    .event_seen           (event_seen),
    .flag_seen            (flag_seen),
    .core_in_reset        (core_in_reset),
    .core_busy            (core_busy),
    .cfg_seen             (cfg_seen),
    .snap_done            (snap_done),
    .snap_copy            (snap_copy),
    .event_toggle         (event_toggle),
    .flag_toggle          (flag_toggle)
  );

endmodule
