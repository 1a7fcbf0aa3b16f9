{
  "top": "dpi_cluster",
  "files": [
    "rtl/common/dpi_pkg.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/sram_256x256.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/ring_node.sv",
    "rtl/engine/class_lookup.sv",
    "rtl/engine/class_window.sv",
    "rtl/engine/matcher_array.sv",
    "rtl/engine/rule_tracker.sv",
    "rtl/engine/hit_queue.sv",
    "rtl/engine/context_store.sv",
    "rtl/engine/slot_lru.sv",
    "rtl/engine/engine_registers.sv",
    "rtl/engine/engine_ingress.sv",
    "rtl/engine/dpi_engine.sv",
    "rtl/cluster/payload_ingress.sv",
    "rtl/cluster/flow_table.sv",
    "rtl/cluster/dispatch.sv",
    "rtl/cluster/swap_control.sv",
    "rtl/cluster/hit_merge.sv",
    "rtl/cluster/ring_top.sv",
    "rtl/cluster/dpi_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpi_cluster_tb",
    "files": [
      "tb/dpi_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=interleave",
      "+test=hit_burst",
      "+test=swaps",
      "+test=ring",
      "+test=resets",
      "+test=protocol",
      "+test=trackers",
      "+test=matchers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpi_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_256x256",
    "fakeram7_64x256",
    "dpi_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpi_cluster/config.mk",
    "sdc": [
      "constraints/dpi_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
