include = "signoff/dpi_engine.limits.toml"
design = "designs/dpi_engine_eco.json"

[files]
synth = "build/dpi_engine_eco/synth/synth.v"
def = "build/dpi_engine/results/asap7/dpi_engine/eco/6_final.def"
gds = "build/dpi_engine/results/asap7/dpi_engine/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpi_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpi_engine.shift.sdc"]

# port budgets: 60% of each clock's period lies outside the engine
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_in[9]"
modes = ["func"]
input_ns = [0.0, 2.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[9]"
modes = ["func"]
output_ns = [0.0, 2.4]
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram7_256x32"

# the platform ships only an empty stub for this one
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every plain flop for a scan flop and stitches the chains by place"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request$*"]
reason = "ring command request, held high until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge$*"]
reason = "core acknowledge, held high until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2$*"]
reason = "the core's synchronized reset, which tells the ring node that the core is running"

[[crossing]]
scheme = "qualified"
from = ["u_ring.header_hold*", "u_ring.held_data*"]
reason = "command words held from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_reply_data*", "u_ring.core_reply_error*"]
reason = "reply held from before the acknowledge rises until the request falls"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside resets, asserted asynchronously and released through the reset synchronizers"

[[crossing]]
scheme = "static"
from = ["engine_id"]
reason = "tied to the engine's number at the cluster"

# The ECO is a script on the base layout: the outline, pins, clock tree and
# the places of the base cells stay as they were. It removes the active_spare
# register and its 16 hold muxes and hangs the 16 fired flops on existing
# clock leaves, in the active_spare flops' places in the scan chains. Repair
# resized 20 cells in place and added 11, and the placer shifted seven cells.
[frozen]
start = "build/dpi_engine/results/asap7/dpi_engine/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# removed and moved cells as scripts/eco_changes.py lists them from the base and ECO DEFs
except = ["u_context_store.active_spare*", "u_rule_tracker.fired*",
  "_57033_", "_60011_", "_60012_", "_60013_", "_60014_", "_60015_", "_60016_", "_60017_",
  "_60018_", "_60019_", "_60020_", "_60021_", "_60069_", "_60070_", "_60071_", "_60090_",
  "_52009_", "_60009_", "hold7393", "hold7596", "rebuffer3448", "rebuffer8486",
  "u_slot_lru.wanted$_SDFF_PP0_"]
reason = "the functional ECO of the rule tracker, made on the routed base layout; removed, added and shifted cells as listed above"

# At most 300 cells added, moved or resized per engine, split so that the sum holds.
[[goal]]
figure = "cells_added"
max = 240

[[goal]]
figure = "cells_moved"
max = 20

[[goal]]
figure = "cells_resized"
max = 40
