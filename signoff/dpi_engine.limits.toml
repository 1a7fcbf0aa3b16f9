# Inspection engine partition (placed four times in the cluster).
# Targets of the specification; the outline joined them at RTL freeze.
kind = "block"
kit = "asap7"

# planned cells of one engine, above the 45,000 of trial synthesis at 24 matchers
cells = 50000

[limits]
# 3% per rail is shared with the cluster level, whose drops add to these
ir_drop_pct = 1.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[power]
macro_mw = { fakeram7_256x32 = 1.5, fakeram7_64x256 = 3.0 }

# back-to-back 64-byte payloads of different flows: 16 of 18 cycles
[[goal]]
figure = "bench_engine_duty_pct"
min = 88.8

# outline frozen at RTL freeze: 164.16 um square
[[goal]]
figure = "die_area_um2"
max = 26949
