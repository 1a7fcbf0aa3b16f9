# clock trunks on the upper layers that the tree was priced on
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the south region is mostly empty, so repeaters and sizes may spend area
if {[info exists ::env(ROUTER_HOOKS)]} {
  source $::env(ROUTER_HOOKS)/repair_area.tcl
}
