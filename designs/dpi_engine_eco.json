{
  "top": "dpi_engine",
  "files": [
    "build/eco/src/rtl/common/dpi_pkg.sv",
    "build/eco/src/rtl/common/sram_256x32.sv",
    "build/eco/src/rtl/common/sram_64x256.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/synchronizer.sv",
    "build/eco/src/rtl/common/ring_node.sv",
    "build/eco/src/rtl/engine/engine_registers.sv",
    "build/eco/src/rtl/engine/engine_ingress.sv",
    "build/eco/src/rtl/engine/class_lookup.sv",
    "build/eco/src/rtl/engine/class_window.sv",
    "build/eco/src/rtl/engine/context_store.sv",
    "build/eco/src/rtl/engine/matcher_array.sv",
    "build/eco/src/rtl/engine/rule_tracker.sv",
    "build/eco/src/rtl/engine/hit_queue.sv",
    "build/eco/src/rtl/engine/slot_lru.sv",
    "build/eco/src/rtl/engine/dpi_engine.sv"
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
    "top": "dpi_engine_tb",
    "files": [
      "build/eco/src/tb/dpi_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=victims",
      "+test=lru",
      "+test=patterns",
      "+test=limits",
      "+test=ring_node",
      "+test=drop_count",
      "+test=resets",
      "+test=victim_answer",
      "+test=tracker_writes",
      "+test=ring_resets",
      "+test=reply_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpi_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpi_engine/config.mk",
    "sdc": [
      "constraints/dpi_engine.func.sdc"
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
