# Last repairs on the routed database, timed on its extracted wires. Only the
# nets that a repair touches lose their wires, and the router mends them.
set_propagated_clock [all_clocks]

# parasitics of each corner, as the final report reads them
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_1_fill.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repairs
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN)
repair_timing -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental

# the touched nets, routed again
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_routed_repair_drc.rpt -verbose 1
filler_placement $::env(ROUTED_FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
file delete $spef

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
