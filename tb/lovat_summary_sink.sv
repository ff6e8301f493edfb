`timescale 1ns/1ps

module lovat_summary_sink
  import lovat_tb_pkg::*;
#(
  parameter logic [63:0] SEED_SALT = 64'h7375_6D6D
) (
  input  logic clk,
  input  logic sum_tvalid,
  output logic sum_tready
);

  // accept_budget, when not negative, is the number of beats still to be taken
  int          ready_percent = 100;
  int          accept_budget = -1;
  lovat_random random;

  initial begin
    sum_tready = 0;
  end

  function automatic void reseed(logic [63:0] seed);
    random = new(seed ^ SEED_SALT);
  endfunction

  always @(posedge clk) begin
    bit ready;
    if (sum_tvalid && sum_tready && accept_budget > 0) accept_budget--;
    ready = random.chance(ready_percent);
    sum_tready <= ready && accept_budget != 0;
  end

endmodule
