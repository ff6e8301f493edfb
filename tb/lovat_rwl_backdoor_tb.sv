`timescale 1ns/1ps

// The sign-off bench may not reach inside the design, and the netlists and mutated designs that it
// also runs have none of these names, so the preload of the counters lives in a top of its own
// around the unchanged bench. Only test=counter_carry asks for it.
module lovat_rwl_backdoor_tb;

  import lovat_tb_pkg::*;

  lovat_rwl_tb u_bench ();

  initial preload_served = 1;

  // every counter register forced over one hclk edge; the caller keeps events away meanwhile
  initial begin
    forever begin
      wait (preload_requested != preload_completed);
      @(negedge u_bench.hclk);
      force u_bench.dut.u_regs.u_fabric.counter_q[0] = preload_values[0];
      force u_bench.dut.u_regs.u_fabric.counter_q[1] = preload_values[1];
      force u_bench.dut.u_regs.u_fabric.counter_q[2] = preload_values[2];
      force u_bench.dut.u_regs.u_fabric.counter_q[3] = preload_values[3];
      force u_bench.dut.u_regs.u_fabric.counter_q[4] = preload_values[4];
      force u_bench.dut.u_regs.u_fabric.counter_q[5] = preload_values[5];
      @(negedge u_bench.hclk);
      release u_bench.dut.u_regs.u_fabric.counter_q[0];
      release u_bench.dut.u_regs.u_fabric.counter_q[1];
      release u_bench.dut.u_regs.u_fabric.counter_q[2];
      release u_bench.dut.u_regs.u_fabric.counter_q[3];
      release u_bench.dut.u_regs.u_fabric.counter_q[4];
      release u_bench.dut.u_regs.u_fabric.counter_q[5];
      $display("backdoor: counters preloaded at %0t", $time);
      preload_completed = preload_requested;
    end
  end

endmodule
