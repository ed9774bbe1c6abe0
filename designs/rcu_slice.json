{
  "top": "rcu_slice",
  "files": [
    "rtl/rcu_pkg.sv",
    "rtl/rcu_clock_gate.sv",
    "rtl/rcu_fifo.sv",
    "rtl/rcu_round_robin.sv",
    "rtl/rcu_sram_256x128.sv",
    "rtl/rcu_merge.sv",
    "rtl/rcu_merge_buffer.sv",
    "rtl/rcu_bank_walk.sv",
    "rtl/rcu_bank.sv",
    "rtl/rcu_evict_arbiter.sv",
    "rtl/rcu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/specification.rst",
  "model": "model/rcu_model_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_updates_per_cycle_uniform",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "rcu_tb",
    "files": [
      "rtl/rcu_pkg.sv",
      "rtl/rcu_clock_gate.sv",
      "rtl/rcu_fifo.sv",
      "rtl/rcu_round_robin.sv",
      "rtl/rcu_sram_256x128.sv",
      "rtl/rcu_apply.sv",
      "rtl/rcu_axi_writer.sv",
      "rtl/rcu_axil_slave.sv",
      "rtl/rcu_synchronizer.sv",
      "rtl/rcu_clock_control.sv",
      "rtl/rcu_config_register.sv",
      "rtl/rcu_feed.sv",
      "rtl/rcu_feed_fifo.sv",
      "rtl/rcu_flush_control.sv",
      "rtl/rcu_ingress.sv",
      "rtl/rcu_line_slots.sv",
      "rtl/rcu_log_writer.sv",
      "rtl/rcu_registers.sv",
      "rtl/rcu_sram_64x256.sv",
      "rtl/rcu_top_evict_arbiter.sv",
      "rtl/rcu_top.sv",
      "model/rcu_model_pkg.sv",
      "tb/rcu_tb_free_sink.sv",
      "tb/rcu_tb_ingress.sv",
      "tb/rcu_tb_lite_master.sv",
      "tb/rcu_tb_memory.sv",
      "tb/rcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=uniform",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=flush",
      "+test=backpressure",
      "+test=backpressure +seed=7",
      "+test=errors",
      "+test=registers",
      "+test=review",
      "+test=extra",
      "+test=table"
    ],
    "instance": "dut.u_slice0"
  },
  "macros": [
    "fakeram_256x128"
  ],
  "flow": {
    "config": "flow/rcu_slice/setup.tcl",
    "sdc": [
      "constraints/rcu_slice_func.sdc",
      "constraints/rcu_slice_shift.sdc"
    ]
  }
}