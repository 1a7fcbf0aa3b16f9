# The trunks are routed on M5 and above, at 19 ohm/um or less against the
# platform's estimate of 51, so the tree is sized for those layers.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M7
set_wire_rc -clock -layer M5

# LVT buffers only: the tree runs 450 um from the clock pin to the far
# engines, and every picosecond of it is derated apart on each side
set_cts_config -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L

# the planned skew, which the tree builder takes as latency (CTS_LATENCY_ARGS)
# and removes once the tree is built
source $::env(CLUSTER_FLOW)/clock_boundary.tcl
plan_skew 1
