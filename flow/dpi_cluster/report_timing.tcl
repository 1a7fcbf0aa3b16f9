# Timing of a saved step with the committed constraints of one mode, rather
# than the flow's copy, which leaves scan_en free. Setup at the slow corner,
# hold at the fast one.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(CLUSTER_FLOW)/clock_boundary.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STEP).odb
unset -nocomplain ::env(SCAN_EN_FREE)

# the stage from the name: 3 placed, 4 clock tree, 5_1 global routes, later routed
regexp {^([0-9])_([0-9]*)} $::env(VIEW_STEP) -> stage step
set ::clock_tree_built [expr {$stage >= 4}]
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func"}]
read_sdc $::env(PROJECT)/constraints/dpi_cluster.$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage == 5 && $step == 1} {
  estimate_parasitics -global_routing
} elseif {$stage >= 5} {
  # the timer takes extracted wires through a SPEF, one file for each corner
  set spef [file rootname $::env(TIMING_REPORT)].spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  plan_skew 0
}

set report $::env(TIMING_REPORT)
set file [open $report w]
puts $file "$::env(VIEW_STEP), mode $mode"
close $file
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

proc section {title corner delay args} {
  set file [open $::env(TIMING_REPORT) a]
  puts $file "\n$title"
  close $file
  report_checks -corner $corner -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 {*}$args >> $::env(TIMING_REPORT)
}

if {$mode eq "func"} {
  set flow_table [get_cells -filter "ref_name == fakeram7_256x32" *flow_table*]
  section "payload ingress to the flow table" slow max -from [get_ports pl_*] -to $flow_table
  section "flow table to the ingress register" slow max -from $flow_table
  section "dispatch to the engine pins" slow max -to [get_pins -filter "direction == input" u_engine*/in_*]
  section "engine hit pins to hit_merge" slow max -through [get_pins -filter "direction == output" u_engine*/hit_*]
  section "engine context pins to the spill store" slow max -through [get_pins -filter "direction == output" u_engine*/ctx_*]
  section "staging register to the engine pins" slow max -to [get_pins -filter "direction == input" u_engine*/ctx_*]
}
section "worst setup paths" slow max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack
section "worst hold paths" fast min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack

set file [open $report a]
puts $file "\nclock arrival at the engines against the cluster flops at their ports (ps)"
puts $file [report_engine_boundary]
close $file
if {$::clock_tree_built} {
  report_clock_latency -include_internal_latency -digits 1 >> $report
  report_clock_skew -include_internal_latency -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -unconstrained_endpoints >> $report
