module lovat_rwl
  import lovat_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hclk,
  input  logic                 hresetn,

  // host ingress
  input  logic [BEAT_W-1:0]    host_tdata,
  input  logic [PAGE_W-1:0]    host_tuser,
  input  logic                 host_tlast,
  input  logic                 host_tvalid,
  output logic                 host_tready,

  // move list
  input  logic [63:0]          mv_tdata,
  input  logic                 mv_tlast,
  input  logic                 mv_tvalid,
  output logic                 mv_tready,

  // segment summary
  output logic [63:0]          sum_tdata,
  output logic                 sum_tlast,
  output logic                 sum_tvalid,
  input  logic                 sum_tready,

  // read check
  input  logic                 rc_req_valid,
  output logic                 rc_req_ready,
  input  logic [PAGE_W-1:0]    rc_req_page,
  output logic                 rc_rsp_valid,
  input  logic                 rc_rsp_ready,
  output logic [1:0]           rc_rsp_status,
  output logic [OFFSET_W-1:0]  rc_rsp_offset,

  // primary replica
  output logic [BEAT_W-1:0]    pri_tdata,
  output logic [OFFSET_W-1:0]  pri_tuser,
  output logic                 pri_tlast,
  output logic                 pri_tvalid,
  input  logic                 pri_tready,

  // mirror replica
  output logic [BEAT_W-1:0]    mir_tdata,
  output logic [OFFSET_W-1:0]  mir_tuser,
  output logic                 mir_tlast,
  output logic                 mir_tvalid,
  input  logic                 mir_tready,

  // completions
  input  logic                 cpl_pri_valid,
  input  logic [OFFSET_W-1:0]  cpl_pri_offset,
  input  logic                 cpl_mir_valid,
  input  logic [OFFSET_W-1:0]  cpl_mir_offset,

  // compaction request and return
  output logic                 crq_valid,
  input  logic                 crq_ready,
  output logic [OFFSET_W-1:0]  crq_offset,
  input  logic [BEAT_W-1:0]    crt_tdata,
  input  logic [OFFSET_W-1:0]  crt_tuser,
  input  logic                 crt_tlast,
  input  logic                 crt_tvalid,
  output logic                 crt_tready,

  // AHB-Lite slave
  input  logic                 hsel,
  input  logic [11:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [2:0]           hburst,
  input  logic [3:0]           hprot,
  input  logic                 hmastlock,
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic [31:0]          hrdata,
  output logic                 hreadyout,
  output logic                 hresp,
  output logic                 irq,

  // test
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // resets
  logic core_reset;
  logic fabric_reset;

  lovat_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  lovat_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .reset_n   (hresetn),
    .test_mode (test_mode),
    .reset     (fabric_reset)
  );

  // unit clocks
  logic clk_append;
  logic clk_tracker;
  logic clk_index;
  logic clk_read_check;
  logic clk_mover;
  logic clk_summary;
  logic append_clock_request;
  logic tracker_clock_request;
  logic index_clock_request;
  logic read_check_clock_request;
  logic mover_clock_request;
  logic summary_clock_request;

  lovat_clock_gate u_cg_append (
    .clk         (clk),
    .enable      (append_clock_request),
    .test_enable (test_mode),
    .gated_clk   (clk_append)
  );

  lovat_clock_gate u_cg_tracker (
    .clk         (clk),
    .enable      (tracker_clock_request),
    .test_enable (test_mode),
    .gated_clk   (clk_tracker)
  );

  lovat_clock_gate u_cg_index (
    .clk         (clk),
    .enable      (index_clock_request),
    .test_enable (test_mode),
    .gated_clk   (clk_index)
  );

  lovat_clock_gate u_cg_read_check (
    .clk         (clk),
    .enable      (read_check_clock_request),
    .test_enable (test_mode),
    .gated_clk   (clk_read_check)
  );

  lovat_clock_gate u_cg_mover (
    .clk         (clk),
    .enable      (mover_clock_request),
    .test_enable (test_mode),
    .gated_clk   (clk_mover)
  );

  lovat_clock_gate u_cg_summary (
    .clk         (clk),
    .enable      (summary_clock_request),
    .test_enable (test_mode),
    .gated_clk   (clk_summary)
  );

  // readiness after the index sweep
  logic index_ready;

  // configuration from the register file
  logic                cfg_enable;
  logic [OFFSET_W-1:0] cfg_start_offset;

  // offset assignment
  logic                 oa_req_valid;
  logic [PAGE_W-1:0]    oa_req_page;
  logic [OFFSET_W-1:0]  oa_req_offset;
  logic                 oa_req_moved;
  logic [OFFSET_W-1:0]  oa_req_old_offset;
  logic [SEGMENT_W-1:0] oa_req_stamp;
  logic                 oa_rsp_valid;
  logic                 oa_rsp_append;
  logic                 oa_rsp_drop_horizon;
  logic                 oa_rsp_drop_overtaken;
  logic                 trk_full;
  logic                 ovf_full;

  // tracker and index state
  logic [OFFSET_W-1:0]  trk_oldest_offset;
  logic                 trk_empty;
  logic [7:0]           trk_count;
  logic [3:0]           ovf_count;
  logic                 horizon_valid;

  // moved records
  logic                 mvr_valid;
  logic [PAGE_W-1:0]    mvr_page;
  logic [OFFSET_W-1:0]  mvr_old_offset;
  logic [CRC_W-1:0]     mvr_crc;
  logic                 mvr_malformed;
  logic [SEGMENT_W-1:0] mvr_stamp;
  logic                 mvr_take;
  logic                 mvr_drop;
  logic                 mvr_beat_valid;
  logic [BEAT_W-1:0]    mvr_beat_data;
  logic                 mvr_beat_ready;

  // summary entries and segments
  logic                 sum_wr_valid;
  logic [OFFSET_W-1:0]  sum_wr_offset;
  logic [PAGE_W-1:0]    sum_wr_page;
  logic                 sum_wr_moved;
  logic                 seg_close;
  logic                 sum_open_ready;
  logic                 report_valid;
  logic [OFFSET_W-1:0]  report_offset;
  logic                 report_full;
  logic [OFFSET_W-1:0]  next_offset;
  logic                 sum_delivered;
  logic [SEGMENT_W-1:0] sum_delivered_seg;
  logic [SEGMENT_W-1:0] oldest_undelivered_seg;

  // events
  logic evt_appended;
  logic evt_moved;
  logic evt_drop_overtaken;
  logic evt_drop_horizon;
  logic evt_acknowledged;
  logic evt_read_check;
  logic evt_stale_completion;
  logic evt_protocol_error;
  logic evt_stale_return;
  logic evt_crc_error;
  logic evt_header_error;

  // append unit
  lovat_append u_append (
    .clk                   (clk_append),
    .rst                   (core_reset),
    .clock_request         (append_clock_request),
    .index_ready           (index_ready),
    .host_tdata            (host_tdata),
    .host_tuser            (host_tuser),
    .host_tlast            (host_tlast),
    .host_tvalid           (host_tvalid),
    .host_tready           (host_tready),
    .pri_tdata             (pri_tdata),
    .pri_tuser             (pri_tuser),
    .pri_tlast             (pri_tlast),
    .pri_tvalid            (pri_tvalid),
    .pri_tready            (pri_tready),
    .mir_tdata             (mir_tdata),
    .mir_tuser             (mir_tuser),
    .mir_tlast             (mir_tlast),
    .mir_tvalid            (mir_tvalid),
    .mir_tready            (mir_tready),
    .cfg_enable            (cfg_enable),
    .cfg_start_offset      (cfg_start_offset),
    .oa_req_valid          (oa_req_valid),
    .oa_req_page           (oa_req_page),
    .oa_req_offset         (oa_req_offset),
    .oa_req_moved          (oa_req_moved),
    .oa_req_old_offset     (oa_req_old_offset),
    .oa_req_stamp          (oa_req_stamp),
    .oa_rsp_valid          (oa_rsp_valid),
    .oa_rsp_append         (oa_rsp_append),
    .oa_rsp_drop_horizon   (oa_rsp_drop_horizon),
    .oa_rsp_drop_overtaken (oa_rsp_drop_overtaken),
    .trk_full              (trk_full),
    .ovf_full              (ovf_full),
    .mvr_valid             (mvr_valid),
    .mvr_page              (mvr_page),
    .mvr_old_offset        (mvr_old_offset),
    .mvr_crc               (mvr_crc),
    .mvr_malformed         (mvr_malformed),
    .mvr_stamp             (mvr_stamp),
    .mvr_take              (mvr_take),
    .mvr_drop              (mvr_drop),
    .mvr_beat_valid        (mvr_beat_valid),
    .mvr_beat_data         (mvr_beat_data),
    .mvr_beat_ready        (mvr_beat_ready),
    .sum_wr_valid          (sum_wr_valid),
    .sum_wr_offset         (sum_wr_offset),
    .sum_wr_page           (sum_wr_page),
    .sum_wr_moved          (sum_wr_moved),
    .seg_close             (seg_close),
    .sum_open_ready        (sum_open_ready),
    .report_valid          (report_valid),
    .report_offset         (report_offset),
    .report_full           (report_full),
    .next_offset           (next_offset),
    .evt_appended          (evt_appended),
    .evt_moved             (evt_moved),
    .evt_drop_overtaken    (evt_drop_overtaken),
    .evt_drop_horizon      (evt_drop_horizon)
  );

  // lookup cluster: tracker, index and read check
  //   external connections: rc_* and cpl_* ports, oa_req_*/oa_rsp_*, trk_full, ovf_full,
  //   trk_oldest_offset, trk_empty, trk_count, ovf_count, horizon_valid, index_ready,
  //   oldest_undelivered_seg, sum_delivered, sum_delivered_seg, evt_read_check,
  //   evt_stale_completion, evt_protocol_error, evt_acknowledged
  // LOOKUP CLUSTER BEGIN
  logic                 trk_search_valid;
  logic [PAGE_W-1:0]    trk_search_page;
  logic                 trk_search_hit;
  logic [OFFSET_W-1:0]  trk_search_offset;
  logic                 trk_alloc_pending;
  logic                 trk_alloc_valid;
  logic                 rc_lookup_valid;
  logic [PAGE_W-1:0]    rc_lookup_page;
  logic                 rc_lookup_grant;
  logic                 idx_logged_hit;
  logic [OFFSET_W-1:0]  idx_logged_offset;

  lovat_tracker u_tracker (
    .clk                  (clk_tracker),
    .rst                  (core_reset),
    .clock_request        (tracker_clock_request),
    .index_ready          (index_ready),
    .cpl_pri_valid        (cpl_pri_valid),
    .cpl_pri_offset       (cpl_pri_offset),
    .cpl_mir_valid        (cpl_mir_valid),
    .cpl_mir_offset       (cpl_mir_offset),
    .search_valid         (trk_search_valid),
    .search_page          (trk_search_page),
    .search_hit           (trk_search_hit),
    .search_offset        (trk_search_offset),
    .alloc_pending        (trk_alloc_pending),
    .alloc_valid          (trk_alloc_valid),
    .alloc_page           (oa_req_page),
    .alloc_offset         (oa_req_offset),
    .trk_full             (trk_full),
    .trk_empty            (trk_empty),
    .trk_count            (trk_count),
    .trk_oldest_offset    (trk_oldest_offset),
    .evt_acknowledged     (evt_acknowledged),
    .evt_stale_completion (evt_stale_completion),
    .evt_protocol_error   (evt_protocol_error)
  );

  lovat_index u_index (
    .clk                    (clk_index),
    .rst                    (core_reset),
    .clock_request          (index_clock_request),
    .index_ready            (index_ready),
    .oa_req_valid           (oa_req_valid),
    .oa_req_page            (oa_req_page),
    .oa_req_offset          (oa_req_offset),
    .oa_req_moved           (oa_req_moved),
    .oa_req_old_offset      (oa_req_old_offset),
    .oa_req_stamp           (oa_req_stamp),
    .oa_rsp_valid           (oa_rsp_valid),
    .oa_rsp_append          (oa_rsp_append),
    .oa_rsp_drop_horizon    (oa_rsp_drop_horizon),
    .oa_rsp_drop_overtaken  (oa_rsp_drop_overtaken),
    .lookup_valid           (rc_lookup_valid),
    .lookup_page            (rc_lookup_page),
    .lookup_grant           (rc_lookup_grant),
    .logged_hit             (idx_logged_hit),
    .logged_offset          (idx_logged_offset),
    .search_valid           (trk_search_valid),
    .search_page            (trk_search_page),
    .search_hit             (trk_search_hit),
    .search_offset          (trk_search_offset),
    .alloc_pending          (trk_alloc_pending),
    .alloc_valid            (trk_alloc_valid),
    .oldest_undelivered_seg (oldest_undelivered_seg),
    .sum_delivered          (sum_delivered),
    .ovf_full               (ovf_full),
    .ovf_count              (ovf_count),
    .horizon_valid          (horizon_valid)
  );

  lovat_read_check u_read_check (
    .clk            (clk_read_check),
    .rst            (core_reset),
    .clock_request  (read_check_clock_request),
    .index_ready    (index_ready),
    .rc_req_valid   (rc_req_valid),
    .rc_req_ready   (rc_req_ready),
    .rc_req_page    (rc_req_page),
    .rc_rsp_valid   (rc_rsp_valid),
    .rc_rsp_ready   (rc_rsp_ready),
    .rc_rsp_status  (rc_rsp_status),
    .rc_rsp_offset  (rc_rsp_offset),
    .lookup_valid   (rc_lookup_valid),
    .lookup_page    (rc_lookup_page),
    .lookup_grant   (rc_lookup_grant),
    .logged_hit     (idx_logged_hit),
    .logged_offset  (idx_logged_offset),
    .search_hit     (trk_search_hit),
    .search_offset  (trk_search_offset),
    .evt_read_check (evt_read_check)
  );
  // LOOKUP CLUSTER END

  // compaction mover
  lovat_mover u_mover (
    .clk                    (clk_mover),
    .rst                    (core_reset),
    .clock_request          (mover_clock_request),
    .index_ready            (index_ready),
    .mv_tdata               (mv_tdata),
    .mv_tlast               (mv_tlast),
    .mv_tvalid              (mv_tvalid),
    .mv_tready              (mv_tready),
    .crq_valid              (crq_valid),
    .crq_ready              (crq_ready),
    .crq_offset             (crq_offset),
    .crt_tdata              (crt_tdata),
    .crt_tuser              (crt_tuser),
    .crt_tlast              (crt_tlast),
    .crt_tvalid             (crt_tvalid),
    .crt_tready             (crt_tready),
    .oldest_undelivered_seg (oldest_undelivered_seg),
    .mvr_valid              (mvr_valid),
    .mvr_page               (mvr_page),
    .mvr_old_offset         (mvr_old_offset),
    .mvr_crc                (mvr_crc),
    .mvr_malformed          (mvr_malformed),
    .mvr_stamp              (mvr_stamp),
    .mvr_take               (mvr_take),
    .mvr_drop               (mvr_drop),
    .mvr_beat_valid         (mvr_beat_valid),
    .mvr_beat_data          (mvr_beat_data),
    .mvr_beat_ready         (mvr_beat_ready),
    .evt_stale_return       (evt_stale_return),
    .evt_crc_error          (evt_crc_error),
    .evt_header_error       (evt_header_error)
  );

  // segment summary
  lovat_summary u_summary (
    .clk                    (clk_summary),
    .rst                    (core_reset),
    .clock_request          (summary_clock_request),
    .index_ready            (index_ready),
    .sum_tdata              (sum_tdata),
    .sum_tlast              (sum_tlast),
    .sum_tvalid             (sum_tvalid),
    .sum_tready             (sum_tready),
    .sum_wr_valid           (sum_wr_valid),
    .sum_wr_offset          (sum_wr_offset),
    .sum_wr_page            (sum_wr_page),
    .sum_wr_moved           (sum_wr_moved),
    .seg_close              (seg_close),
    .sum_open_ready         (sum_open_ready),
    .report_valid           (report_valid),
    .report_offset          (report_offset),
    .report_full            (report_full),
    .next_offset            (next_offset),
    .trk_oldest_offset      (trk_oldest_offset),
    .trk_empty              (trk_empty),
    .sum_delivered          (sum_delivered),
    .sum_delivered_seg      (sum_delivered_seg),
    .oldest_undelivered_seg (oldest_undelivered_seg)
  );

  // register file and crossings
  lovat_regs u_regs (
    .hclk                 (hclk),
    .fabric_reset         (fabric_reset),
    .clk                  (clk),
    .core_reset           (core_reset),
    .index_ready          (index_ready),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hburst               (hburst),
    .hprot                (hprot),
    .hmastlock            (hmastlock),
    .hwdata               (hwdata),
    .hready               (hready),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .irq                  (irq),
    .cfg_enable           (cfg_enable),
    .cfg_start_offset     (cfg_start_offset),
    .evt_appended         (evt_appended),
    .evt_moved            (evt_moved),
    .evt_drop_overtaken   (evt_drop_overtaken),
    .evt_drop_horizon     (evt_drop_horizon),
    .evt_acknowledged     (evt_acknowledged),
    .evt_delivered        (sum_delivered),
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
    .horizon_valid        (horizon_valid)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
