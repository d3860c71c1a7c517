{
  "top": "obr_part",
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
    "rtl/lib/obr_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "obr_part_tb",
    "files": [
      "tb/obr_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_level",
      "+test=delete_replace_heavy",
      "+test=free_reuse",
      "+test=hash_full,hash_release",
      "+test=own_burst,own_order_between_events",
      "+test=replace_window",
      "+test=neighbour_hazard",
      "+test=reset,reset_boundary",
      "+test=mixed_traffic",
      "+test=full_store",
      "+test=one_bank,link_read_wait"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/obr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/obr_part/config.mk",
    "sdc": [
      "flow/constraints/obr_part.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}