source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_5_place_dp.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement

# Clocks are ideal until the tree is built, but the engines' views count their
# own clock latency into every arc. The engines' and SRAMs' clock pins get the
# skew that the tree will build, so that the boundary is not repaired for a
# skew that the tree removes.
source $::env(CLUSTER_FLOW)/clock_boundary.tcl
plan_skew 0

# The misses are long buses and resets across the die, and the south half is
# mostly free, so repeaters and sizes may spend area.
if {[info exists ::env(ROUTER_HOOKS)]} {
  source $::env(ROUTER_HOOKS)/repair_area.tcl
}
repair_timing -setup -skip_vt_swap -repair_tns 100 -verbose

# Threshold swaps only for what still misses. Swapping in the first pass
# spent about a third of the cells on SLVT, over the level's share.
repair_timing -setup -sequence vt_swap -repair_tns 100 -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
