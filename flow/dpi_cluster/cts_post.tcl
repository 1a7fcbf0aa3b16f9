source $::env(CLUSTER_FLOW)/clock_boundary.tcl

foreach sram [get_cells -filter "ref_name =~ fakeram7_*" *] {
  set name [get_full_name $sram]
  utl::info FLW 912 "$name clk at [rising_arrival $name/clk slow] ps slow, [rising_arrival $name/clk fast] ps fast"
}

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -include_internal_latency
puts [report_engine_boundary]

repair_timing_helper
repair_timing -setup -sequence vt_swap -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
puts [report_engine_boundary]
