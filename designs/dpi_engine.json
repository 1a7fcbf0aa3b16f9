{
  "top": "dpi_engine",
  "files": [
    "rtl/common/dpi_pkg.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/ring_node.sv",
    "rtl/engine/engine_registers.sv",
    "rtl/engine/engine_ingress.sv",
    "rtl/engine/class_lookup.sv",
    "rtl/engine/class_window.sv",
    "rtl/engine/context_store.sv",
    "rtl/engine/matcher_array.sv",
    "rtl/engine/rule_tracker.sv",
    "rtl/engine/hit_queue.sv",
    "rtl/engine/slot_lru.sv",
    "rtl/engine/dpi_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dpi_engine_tb",
    "files": ["tb/dpi_engine_tb.sv"],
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
  "macros": ["fakeram7_256x32", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/dpi_engine/config.mk", "sdc": ["constraints/dpi_engine.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
