`timescale 1ns/1ps

module lovat_read_check_driver
  import lovat_tb_pkg::*;
#(
  parameter logic [63:0] SEED_SALT = 64'h7263_6368
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        rc_req_valid,
  input  logic        rc_req_ready,
  output logic [35:0] rc_req_page,
  input  logic        rc_rsp_valid,
  output logic        rc_rsp_ready,
  input  logic [1:0]  rc_rsp_status,
  input  logic [31:0] rc_rsp_offset
);

  int          response_ready_percent = 100;
  bit          continuous = 0;
  logic [35:0] pool[$];
  logic [35:0] requests[$];
  int          issued = 0;
  bit          presenting = 0;
  lovat_random random;

  initial begin
    rc_req_valid = 0;
    rc_req_page = '0;
    rc_rsp_ready = 0;
  end

  function automatic void reseed(logic [63:0] seed);
    random = new(seed ^ SEED_SALT);
  endfunction

  function automatic void check_page(logic [35:0] page);
    requests.push_back(page);
  endfunction

  function automatic bit idle();
    return requests.size() == 0 && !presenting && !continuous;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      requests.delete();
      presenting = 0;
      rc_req_valid <= 0;
    end else begin
      if (rc_req_valid && rc_req_ready) begin
        issued++;
        presenting = 0;
      end
      if (rc_req_valid && !rc_req_ready) begin
        // a presented request holds until it is taken
      end else if (requests.size() > 0) begin
        presenting = 1;
        rc_req_valid <= 1;
        rc_req_page <= requests.pop_front();
      end else if (continuous && pool.size() > 0) begin
        presenting = 1;
        rc_req_valid <= 1;
        rc_req_page <= pool[random.range(0, pool.size() - 1)];
      end else begin
        rc_req_valid <= 0;
      end
    end
    rc_rsp_ready <= random.chance(response_ready_percent);
  end

endmodule
