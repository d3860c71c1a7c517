{
  "top": "obr_top",
  "files": [
    "rtl/part/obr_pkg.sv",
    "rtl/part/obr_book.sv",
    "rtl/part/obr_cfg.sv",
    "rtl/part/obr_exec_queue.sv",
    "rtl/part/obr_freelist.sv",
    "rtl/part/obr_hash.sv",
    "rtl/part/obr_ingress.sv",
    "rtl/part/obr_init.sv",
    "rtl/part/obr_mover.sv",
    "rtl/part/obr_node_queue.sv",
    "rtl/part/obr_own.sv",
    "rtl/part/obr_part.sv",
    "rtl/part/obr_write_queue.sv",
    "rtl/lib/obr_sram_256x128.sv",
    "rtl/lib/obr_sram_256x64.sv",
    "rtl/lib/obr_clamp.sv",
    "rtl/lib/obr_clock_gate.sv",
    "rtl/lib/obr_sync.sv",
    "rtl/lib/obr_keep_flop.sv",
    "rtl/lib/obr_reset_copy.sv",
    "rtl/top/obr_apb_core.sv",
    "rtl/top/obr_apb_slave.sv",
    "rtl/top/obr_feed_steer.sv",
    "rtl/top/obr_merge.sv",
    "rtl/top/obr_own_steer.sv",
    "rtl/top/obr_power_seq.sv",
    "rtl/top/obr_reset_sync.sv",
    "rtl/top/obr_spine_stage.sv",
    "rtl/top/obr_tap.sv",
    "rtl/top/obr_venue_seq.sv",
    "rtl/top/obr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "obr_top_tb",
    "files": [
      "tb/obr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_level",
      "+test=own_latency",
      "+test=own_rate",
      "+test=power",
      "+test=venue_disable",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_traffic",
      "+test=update_burst",
      "+test=full_store"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/obr_model.py",
  "macros": [
    "obr_part",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/obr_top/config.mk",
    "sdc": [
      "flow/constraints/obr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_own_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
