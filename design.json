{
  "top": "lovat_rwl",
  "files": [
    "rtl/lovat_pkg.sv",
    "rtl/lovat_append.sv",
    "rtl/lovat_clock_gate.sv",
    "rtl/lovat_crc32c.sv",
    "rtl/lovat_index.sv",
    "rtl/lovat_mover.sv",
    "rtl/lovat_output_slice.sv",
    "rtl/lovat_read_check.sv",
    "rtl/lovat_regs.sv",
    "rtl/lovat_regs_core.sv",
    "rtl/lovat_regs_fabric.sv",
    "rtl/lovat_reset_sync.sv",
    "rtl/lovat_rwl.sv",
    "rtl/lovat_sram_256x128.sv",
    "rtl/lovat_sram_256x64.sv",
    "rtl/lovat_summary.sv",
    "rtl/lovat_sync.sv",
    "rtl/lovat_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lovat_rwl_tb",
    "files": [
      "tb/lovat_tb_pkg.sv",
      "tb/lovat_model.sv",
      "tb/lovat_transport.sv",
      "tb/lovat_host_driver.sv",
      "tb/lovat_move_driver.sv",
      "tb/lovat_read_check_driver.sv",
      "tb/lovat_summary_sink.sv",
      "tb/lovat_ahb_master.sv",
      "tb/lovat_rwl_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=read_check_latency",
      "+test=read_check_load",
      "+test=compaction",
      "+test=resets",
      "+test=reset_phases",
      "+test=errors",
      "+test=registers",
      "+test=backpressure",
      "+test=overflow",
      "+test=model_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lovat_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lovat_rwl.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_record",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
