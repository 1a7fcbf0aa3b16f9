# Sourced by the engine's timing report: the failing endpoints by register,
# with what is at fault (logic, wire or skew), beside the report $report.
report_failing_paths -format tsv -slack_max 0 -max_count 200 -file [file rootname $report].failing.tsv
