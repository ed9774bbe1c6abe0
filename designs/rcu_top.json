{
  "top": "rcu_top",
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
    "rtl/rcu_slice.sv",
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
    "rtl/rcu_top.sv"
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
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rcu_tb",
    "files": [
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
    ]
  },
  "macros": [
    "rcu_slice",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "flow": {
    "config": "flow/rcu_top/setup.tcl",
    "sdc": [
      "constraints/rcu_top_func.sdc",
      "constraints/rcu_top_shift.sdc"
    ]
  }
}