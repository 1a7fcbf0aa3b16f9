# Inspection cluster top level: four engine partitions, flow table, spill store.
# Targets of the specification; the outline joined them at RTL freeze.
kind = "block"
kit = "asap7"

# ceiling: twice the planned 16,000 cells of the top level's own logic
cells = 32000

[limits]
# 3% per rail is shared with the engine level, whose drops add to these
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# payload interface: inputs 410 ps, the ready output as the hit outputs
[[timing.port]]
name = "pl_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# hit interface: outputs 365 ps, the ready input as the payload inputs
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[power]
macro_mw = { fakeram7_256x32 = 1.5, fakeram7_256x256 = 5.0 }

# back-to-back 64-byte payloads of different flows: 16 of 18 cycles per engine
[[goal]]
figure = "bench_engine_duty_pct"
min = 88.8

# payload in to hit out without contention
[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# outline frozen at RTL freeze: 691.632 by 345.870 um, 2:1
[[goal]]
figure = "die_area_um2"
max = 239215
