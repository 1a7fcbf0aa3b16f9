set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
source [file join [file dirname [info script]] flat_design.tcl]

# worst path of each group, late and early
set failures {}
set out [open $report_file w]
foreach check {setup hold} delay {max min} {
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    # a group's name can hold a space, and the option takes a list
    set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    set line [format "%s %s %s %-16s %9.1f ps  %s" $mode $corner $check [string map {" " _} $group] $slack $endpoint]
    puts $out $line
    puts $line
    if {$slack < 0} {
      lappend failures $line
    }
  }
}
close $out

if {[llength $failures] > 0} {
  puts "flat_timing: $mode $corner fails in [llength $failures] groups"
  exit 1
}
puts "flat_timing: $mode $corner passes"
