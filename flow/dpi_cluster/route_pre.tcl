# clock trunks on the upper layers that the tree was priced on
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the south region is mostly empty, so repeaters and sizes may spend area
set_opt_config -area_per_period 20
