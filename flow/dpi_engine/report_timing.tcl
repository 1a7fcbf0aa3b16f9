foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STEP).odb
# func mode as sign-off sees it, where the flow's copy leaves scan_en free
unset ::env(SCAN_EN_FREE)
read_sdc $::env(PROJECT)/constraints/dpi_engine.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose -unconstrained_endpoints >> $report
if {[info exists ::env(ROUTER_HOOKS)]} {
  source $::env(ROUTER_HOOKS)/failing_paths.tcl
}

# the paths that the plan names as risks
set risks {
  "tracker loop"    {-from [get_cells u_rule_tracker.state*] -to [get_cells u_rule_tracker.state*]}
  "window fan-out"  {-from [get_cells u_class_window.window*] -to [get_cells u_matcher_array.*]}
  "window restore"  {-through [get_pins u_context_store.u_half0.u_macro/rd_out*]}
  "tracker restore" {-from [get_cells u_context_store.*] -to [get_cells u_rule_tracker.state*]}
}
foreach {name filter} $risks {
  set out [open $report a]
  puts $out "\n### $name"
  close $out
  report_checks -path_delay max {*}[eval list $filter] -fields {slew cap fanout} -digits 1 >> $report
}
