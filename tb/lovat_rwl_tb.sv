`timescale 1ns/1ps

module lovat_rwl_tb;

  import lovat_tb_pkg::*;
  import lovat_model_pkg::*;

  // clocks and resets
  real   clk_period = 1.0;
  real   hclk_period = 4.0;
  real   hclk_phase = 0.37;
  logic  clk = 0;
  logic  hclk = 0;
  logic  rst_n = 0;
  logic  hresetn = 0;
  string test_name = "workload";
  logic [63:0] seed = 64'd1;

  always #(clk_period / 2.0) clk = ~clk;

  initial begin
    #(hclk_phase);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // driver side of every input; the engine sees them a quarter period after the edge
  logic [255:0] drv_host_tdata;
  logic [35:0]  drv_host_tuser;
  logic         drv_host_tlast;
  logic         drv_host_tvalid;
  logic [63:0]  drv_mv_tdata;
  logic         drv_mv_tlast;
  logic         drv_mv_tvalid;
  logic         drv_sum_tready;
  logic         drv_rc_req_valid;
  logic [35:0]  drv_rc_req_page;
  logic         drv_rc_rsp_ready;
  logic         drv_pri_tready;
  logic         drv_mir_tready;
  logic         drv_cpl_pri_valid;
  logic [31:0]  drv_cpl_pri_offset;
  logic         drv_cpl_pri_injected;
  logic         drv_cpl_mir_valid;
  logic [31:0]  drv_cpl_mir_offset;
  logic         drv_cpl_mir_injected;
  logic         drv_crq_ready;
  logic [255:0] drv_crt_tdata;
  logic [31:0]  drv_crt_tuser;
  logic         drv_crt_tlast;
  logic         drv_crt_tvalid;
  logic         drv_hsel;
  logic [11:0]  drv_haddr;
  logic [1:0]   drv_htrans;
  logic         drv_hwrite;
  logic [2:0]   drv_hsize;
  logic [2:0]   drv_hburst;
  logic [3:0]   drv_hprot;
  logic         drv_hmastlock;
  logic [31:0]  drv_hwdata;
  logic         drv_hready;

  // engine ports
  logic [255:0] host_tdata = '0;
  logic [35:0]  host_tuser = '0;
  logic         host_tlast = 0;
  logic         host_tvalid = 0;
  logic         host_tready;
  logic [63:0]  mv_tdata = '0;
  logic         mv_tlast = 0;
  logic         mv_tvalid = 0;
  logic         mv_tready;
  logic [63:0]  sum_tdata;
  logic         sum_tlast;
  logic         sum_tvalid;
  logic         sum_tready = 0;
  logic         rc_req_valid = 0;
  logic         rc_req_ready;
  logic [35:0]  rc_req_page = '0;
  logic         rc_rsp_valid;
  logic         rc_rsp_ready = 0;
  logic [1:0]   rc_rsp_status;
  logic [31:0]  rc_rsp_offset;
  logic [255:0] pri_tdata;
  logic [31:0]  pri_tuser;
  logic         pri_tlast;
  logic         pri_tvalid;
  logic         pri_tready = 0;
  logic [255:0] mir_tdata;
  logic [31:0]  mir_tuser;
  logic         mir_tlast;
  logic         mir_tvalid;
  logic         mir_tready = 0;
  logic         cpl_pri_valid = 0;
  logic [31:0]  cpl_pri_offset = '0;
  logic         cpl_pri_injected = 0;
  logic         cpl_mir_valid = 0;
  logic [31:0]  cpl_mir_offset = '0;
  logic         cpl_mir_injected = 0;
  logic         crq_valid;
  logic         crq_ready = 0;
  logic [31:0]  crq_offset;
  logic [255:0] crt_tdata = '0;
  logic [31:0]  crt_tuser = '0;
  logic         crt_tlast = 0;
  logic         crt_tvalid = 0;
  logic         crt_tready;
  logic         hsel = 0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 0;
  logic [2:0]   hsize = 3'b010;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = 4'b0011;
  logic         hmastlock = 0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // inputs change away from the clock edges, so that any path from an input to an output shows
  always @(posedge clk) begin
    #(clk_period / 4.0);
    host_tdata = drv_host_tdata;
    host_tuser = drv_host_tuser;
    host_tlast = drv_host_tlast;
    host_tvalid = drv_host_tvalid;
    mv_tdata = drv_mv_tdata;
    mv_tlast = drv_mv_tlast;
    mv_tvalid = drv_mv_tvalid;
    sum_tready = drv_sum_tready;
    rc_req_valid = drv_rc_req_valid;
    rc_req_page = drv_rc_req_page;
    rc_rsp_ready = drv_rc_rsp_ready;
    pri_tready = drv_pri_tready;
    mir_tready = drv_mir_tready;
    cpl_pri_valid = drv_cpl_pri_valid;
    cpl_pri_offset = drv_cpl_pri_offset;
    cpl_pri_injected = drv_cpl_pri_injected;
    cpl_mir_valid = drv_cpl_mir_valid;
    cpl_mir_offset = drv_cpl_mir_offset;
    cpl_mir_injected = drv_cpl_mir_injected;
    crq_ready = drv_crq_ready;
    crt_tdata = drv_crt_tdata;
    crt_tuser = drv_crt_tuser;
    crt_tlast = drv_crt_tlast;
    crt_tvalid = drv_crt_tvalid;
  end

  always @(posedge hclk) begin
    #(hclk_period / 4.0);
    hsel = drv_hsel;
    haddr = drv_haddr;
    htrans = drv_htrans;
    hwrite = drv_hwrite;
    hsize = drv_hsize;
    hburst = drv_hburst;
    hprot = drv_hprot;
    hmastlock = drv_hmastlock;
    hwdata = drv_hwdata;
  end

  // the bus ready follows the engine's hreadyout within the cycle, as a bus multiplexer does
  always @(posedge hclk) begin
    #(hclk_period / 4.0);
    hready = drv_hready;
  end

  lovat_rwl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .host_tdata     (host_tdata),
    .host_tuser     (host_tuser),
    .host_tlast     (host_tlast),
    .host_tvalid    (host_tvalid),
    .host_tready    (host_tready),
    .mv_tdata       (mv_tdata),
    .mv_tlast       (mv_tlast),
    .mv_tvalid      (mv_tvalid),
    .mv_tready      (mv_tready),
    .sum_tdata      (sum_tdata),
    .sum_tlast      (sum_tlast),
    .sum_tvalid     (sum_tvalid),
    .sum_tready     (sum_tready),
    .rc_req_valid   (rc_req_valid),
    .rc_req_ready   (rc_req_ready),
    .rc_req_page    (rc_req_page),
    .rc_rsp_valid   (rc_rsp_valid),
    .rc_rsp_ready   (rc_rsp_ready),
    .rc_rsp_status  (rc_rsp_status),
    .rc_rsp_offset  (rc_rsp_offset),
    .pri_tdata      (pri_tdata),
    .pri_tuser      (pri_tuser),
    .pri_tlast      (pri_tlast),
    .pri_tvalid     (pri_tvalid),
    .pri_tready     (pri_tready),
    .mir_tdata      (mir_tdata),
    .mir_tuser      (mir_tuser),
    .mir_tlast      (mir_tlast),
    .mir_tvalid     (mir_tvalid),
    .mir_tready     (mir_tready),
    .cpl_pri_valid  (cpl_pri_valid),
    .cpl_pri_offset (cpl_pri_offset),
    .cpl_mir_valid  (cpl_mir_valid),
    .cpl_mir_offset (cpl_mir_offset),
    .crq_valid      (crq_valid),
    .crq_ready      (crq_ready),
    .crq_offset     (crq_offset),
    .crt_tdata      (crt_tdata),
    .crt_tuser      (crt_tuser),
    .crt_tlast      (crt_tlast),
    .crt_tvalid     (crt_tvalid),
    .crt_tready     (crt_tready),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hmastlock      (hmastlock),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // peers
  lovat_host_driver u_host (
    .clk         (clk),
    .rst_n       (rst_n),
    .host_tdata  (drv_host_tdata),
    .host_tuser  (drv_host_tuser),
    .host_tlast  (drv_host_tlast),
    .host_tvalid (drv_host_tvalid),
    .host_tready (host_tready)
  );

  lovat_move_driver u_move (
    .clk       (clk),
    .rst_n     (rst_n),
    .mv_tdata  (drv_mv_tdata),
    .mv_tlast  (drv_mv_tlast),
    .mv_tvalid (drv_mv_tvalid),
    .mv_tready (mv_tready)
  );

  lovat_summary_sink u_summary (
    .clk        (clk),
    .sum_tvalid (sum_tvalid),
    .sum_tready (drv_sum_tready)
  );

  lovat_read_check_driver u_read_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .rc_req_valid  (drv_rc_req_valid),
    .rc_req_ready  (rc_req_ready),
    .rc_req_page   (drv_rc_req_page),
    .rc_rsp_valid  (rc_rsp_valid),
    .rc_rsp_ready  (drv_rc_rsp_ready),
    .rc_rsp_status (rc_rsp_status),
    .rc_rsp_offset (rc_rsp_offset)
  );

  lovat_transport u_transport (
    .clk              (clk),
    .rst_n            (rst_n),
    .pri_tdata        (pri_tdata),
    .pri_tuser        (pri_tuser),
    .pri_tlast        (pri_tlast),
    .pri_tvalid       (pri_tvalid),
    .pri_tready       (drv_pri_tready),
    .mir_tdata        (mir_tdata),
    .mir_tuser        (mir_tuser),
    .mir_tlast        (mir_tlast),
    .mir_tvalid       (mir_tvalid),
    .mir_tready       (drv_mir_tready),
    .cpl_pri_valid    (drv_cpl_pri_valid),
    .cpl_pri_offset   (drv_cpl_pri_offset),
    .cpl_pri_injected (drv_cpl_pri_injected),
    .cpl_mir_valid    (drv_cpl_mir_valid),
    .cpl_mir_offset   (drv_cpl_mir_offset),
    .cpl_mir_injected (drv_cpl_mir_injected),
    .crq_valid        (crq_valid),
    .crq_ready        (drv_crq_ready),
    .crq_offset       (crq_offset),
    .crt_tdata        (drv_crt_tdata),
    .crt_tuser        (drv_crt_tuser),
    .crt_tlast        (drv_crt_tlast),
    .crt_tvalid       (drv_crt_tvalid),
    .crt_tready       (crt_tready)
  );

  lovat_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (drv_hsel),
    .haddr     (drv_haddr),
    .htrans    (drv_htrans),
    .hwrite    (drv_hwrite),
    .hsize     (drv_hsize),
    .hburst    (drv_hburst),
    .hprot     (drv_hprot),
    .hmastlock (drv_hmastlock),
    .hwdata    (drv_hwdata),
    .hready    (drv_hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  lovat_model model;
  lovat_random random;

`include "lovat_rwl_tb_monitor.svh"
`include "lovat_rwl_tb_tasks.svh"
`include "lovat_rwl_tb_steps.svh"
`include "lovat_rwl_tb_tests.svh"
`include "lovat_rwl_tb_cases.svh"

endmodule
