`timescale 1ns/1ps

module lovat_summary_sink
  import lovat_tb_pkg::*;
#(
  parameter logic [63:0] SEED_SALT = 64'h7375_6D6D
) (
  input  logic clk,
  output logic sum_tready
);

  int          ready_percent = 100;
  lovat_random random;

  initial begin
    sum_tready = 0;
  end

  function automatic void reseed(logic [63:0] seed);
    random = new(seed ^ SEED_SALT);
  endfunction

  always @(posedge clk) begin
    sum_tready <= random.chance(ready_percent);
  end

endmodule
