`timescale 1ns/1ps

module reset_unknown_tb;
  import lovat_pkg::*;

  // clocks and resets
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  // inputs at rest
  logic [BEAT_W-1:0]   host_tdata = '0;
  logic [PAGE_W-1:0]   host_tuser = '0;
  logic                host_tlast = 0;
  logic                host_tvalid = 0;
  logic [63:0]         mv_tdata = '0;
  logic                mv_tlast = 0;
  logic                mv_tvalid = 0;
  logic                sum_tready = 1;
  logic                rc_req_valid = 0;
  logic [PAGE_W-1:0]   rc_req_page = '0;
  logic                rc_rsp_ready = 1;
  logic                pri_tready = 1;
  logic                mir_tready = 1;
  logic                cpl_pri_valid = 0;
  logic [OFFSET_W-1:0] cpl_pri_offset = '0;
  logic                cpl_mir_valid = 0;
  logic [OFFSET_W-1:0] cpl_mir_offset = '0;
  logic                crq_ready = 1;
  logic [BEAT_W-1:0]   crt_tdata = '0;
  logic [OFFSET_W-1:0] crt_tuser = '0;
  logic                crt_tlast = 0;
  logic                crt_tvalid = 0;
  logic                hsel = 0;
  logic [11:0]         haddr = '0;
  logic [1:0]          htrans = '0;
  logic                hwrite = 0;
  logic [2:0]          hsize = 3'd2;
  logic [2:0]          hburst = '0;
  logic [3:0]          hprot = '0;
  logic                hmastlock = 0;
  logic [31:0]         hwdata = '0;
  logic                hready = 1;
  logic                scan_en = 0;
  logic                test_mode = 0;
  logic [15:0]         scan_in = '0;

  // outputs
  logic                host_tready;
  logic                mv_tready;
  logic [63:0]         sum_tdata;
  logic                sum_tlast;
  logic                sum_tvalid;
  logic                rc_req_ready;
  logic                rc_rsp_valid;
  logic [1:0]          rc_rsp_status;
  logic [OFFSET_W-1:0] rc_rsp_offset;
  logic [BEAT_W-1:0]   pri_tdata;
  logic [OFFSET_W-1:0] pri_tuser;
  logic                pri_tlast;
  logic                pri_tvalid;
  logic [BEAT_W-1:0]   mir_tdata;
  logic [OFFSET_W-1:0] mir_tuser;
  logic                mir_tlast;
  logic                mir_tvalid;
  logic                crq_valid;
  logic [OFFSET_W-1:0] crq_offset;
  logic                crt_tready;
  logic [31:0]         hrdata;
  logic                hreadyout;
  logic                hresp;
  logic                irq;
  logic [15:0]         scan_out;

  lovat_rwl dut (.*);

  always #0.5 clk = !clk;
  always #2 hclk = !hclk;

  // control outputs
  localparam int CONTROLS = 15;
  wire [CONTROLS-1:0] control = {host_tready, mv_tready, sum_tlast, sum_tvalid, rc_req_ready, rc_rsp_valid,
                                 pri_tlast, pri_tvalid, mir_tlast, mir_tvalid, crq_valid, crt_tready,
                                 hreadyout, hresp, irq};
  string names [CONTROLS] = '{"host_tready", "mv_tready", "sum_tlast", "sum_tvalid", "rc_req_ready", "rc_rsp_valid",
                             "pri_tlast", "pri_tvalid", "mir_tlast", "mir_tvalid", "crq_valid", "crt_tready",
                             "hreadyout", "hresp", "irq"};

  // Both resets are held low for 40 ns from power-up, and checking starts at 20 ns, once each has
  // been low for its minimum length (hresetn 4 hclk and 3 clk cycles, 19 ns). The run goes on well
  // past the 256-cycle index sweep that follows the core reset.
  localparam realtime RESET_NS = 40;
  localparam realtime CHECK_FROM_NS = 20;
  localparam realtime END_NS = 1500;

  bit checking = 0;
  int unknown [CONTROLS];
  int samples = 0;

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[CONTROLS-1-index])) begin
          unknown[index]++;
          if (unknown[index] == 1)
            $display("UNKNOWN %s is %b at %0.1f ns", names[index], control[CONTROLS-1-index], $realtime);
        end
      end
    end
  end

  initial begin
    #(CHECK_FROM_NS);
    checking = 1;
    #(RESET_NS - CHECK_FROM_NS);
    rst_n = 1;
    hresetn = 1;
    #(END_NS - RESET_NS);
    for (int index = 0; index < CONTROLS; index++) begin
      $display("OUTPUT %s unknown_samples %0d", names[index], unknown[index]);
    end
    $display("RESET UNKNOWN END samples %0d from %0.1f ns to %0.1f ns", samples, CHECK_FROM_NS, END_NS);
    $finish;
  end

endmodule
