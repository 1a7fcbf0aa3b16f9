set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set skew_pct $::env(SKEW_PERIOD_PCT)
set skew_floor $::env(SKEW_FLOOR_PS)
source [file join [file dirname [info script]] flat_design.tcl]

if {!$tree_built} {
  puts "port_skew: no clock tree, so there is no arrival to compare"
  exit 1
}

# The registers on each side of every port of every copy, by the port's clock.
# Clocks, resets, the tied number and scan have no port register.
set left_out {clk ring_clk rst_n ring_rst_n engine_id* scan_*}
proc clock_pin {instance} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet [get_full_name $instance]/$name]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  return ""
}

# the late arrival of the clock's rising edge at a register's clock pin
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 2 $pin}
  if {![regexp "\\($clock \\^\\) r \\S+:(\\S+)" $text -> late]} {
    error "port_skew: no arrival of $clock at [get_full_name $pin]"
  }
  return $late
}

set registers [dict create]
set macros 0
foreach copy $copies {
  set copy_name [get_full_name $copy]
  foreach pin [get_pins $copy_name/*] {
    set port [get_property $pin name]
    set skip 0
    foreach pattern $left_out {
      if {[string match $pattern $port]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set clock [expr {[string match ring_* $port] ? "ring_clk" : "clk"}]
    set found [concat [get_fanin -to $pin -startpoints_only -only_cells] [get_fanout -from $pin -endpoints_only -only_cells]]
    foreach instance $found {
      set name [get_full_name $instance]
      if {$name eq "" || $name eq $copy_name} {
        continue
      }
      set master [get_property $instance ref_name]
      if {[string match fakeram* $master]} {
        incr macros
        continue
      }
      # a clock gate's enable ends a path too, but the gate sits higher in the tree
      if {[string match ICG* $master]} {
        continue
      }
      set clock_input [clock_pin $instance]
      if {$clock_input eq ""} {
        continue
      }
      dict set registers $clock $name $clock_input
    }
  }
}

set copy_names [lmap copy $copies {get_full_name $copy}]
set failures {}
set out [open $report_file w]
foreach clock [dict keys $registers] {
  set period [get_property [get_clocks $clock] period]
  set bar [expr {max($skew_pct / 100.0 * $period, $skew_floor)}]
  set arrivals {}
  foreach {name pin} [dict get $registers $clock] {
    lappend arrivals [list $name [clock_arrival $pin $clock]]
  }
  set total 0.0
  foreach item $arrivals {
    set total [expr {$total + [lindex $item 1]}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  set sorted [lsort -real -index 1 $arrivals]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  set worst [expr {max($mean - [lindex $earliest 1], [lindex $latest 1] - $mean)}]
  set line [format "%s %s: %d registers, mean %.1f ps, from %.1f to %.1f ps, worst %.1f ps from the mean, bar %.1f ps" \
    $corner $clock [llength $arrivals] $mean [lindex $earliest 1] [lindex $latest 1] $worst $bar]
  puts $out $line
  puts $line
  foreach side {cluster engine} {
    set values [lmap item $arrivals {
      set inside [expr {[lsearch -exact $copy_names [lindex [split [lindex $item 0] /] 0]] >= 0}]
      if {$inside != ($side eq "engine")} continue
      lindex $item 1
    }]
    if {[llength $values] > 0} {
      set sum 0.0
      foreach value $values {
        set sum [expr {$sum + $value}]
      }
      puts $out [format "  %s side: %d registers, mean %.1f ps" $side [llength $values] [expr {$sum / [llength $values]}]]
    }
  }
  puts $out "  earliest [lindex $earliest 0]"
  puts $out "  latest [lindex $latest 0]"
  if {$worst > $bar} {
    lappend failures $line
  }
}
puts $out "$macros macro pins on port paths, left out"
close $out

if {[dict size $registers] == 0} {
  puts "port_skew: no port registers found"
  exit 1
}
if {[llength $failures] > 0} {
  puts "port_skew: $corner fails"
  exit 1
}
puts "port_skew: $corner passes"
