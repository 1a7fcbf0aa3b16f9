# The stock report reads its one SPEF into every corner at once, which leaves
# hold at the fast corner a few picoseconds off. Each corner reads its own file
# here, as sign-off does. The platform's rules hold one process corner, so
# both files carry the same extraction.
set stem $::env(RESULTS_DIR)/6_final
foreach corner {slow fast} {
  write_spef $stem.$corner.spef
  read_spef -corner $corner $stem.$corner.spef
}

set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
