# Clock arrival at the engines' flops, taken as the arrival at each engine's
# clk pin plus the mean latency inside, against the cluster flops that drive
# and take the engine's core ports. Times in ps, midway between early and late.

proc rising_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# mean arrival at the engine's own flops, written beside its timing view
proc engine_latency {corner} {
  set file [open $::env(CLUSTER_ENGINE_VIEWS)/dpi_engine_$corner.latency]
  set value [string trim [read $file]]
  close $file
  return $value
}

# the earliest (min) or latest (max) flop inside, as the view gives it, at its sharpest edge
proc engine_tree_path {corner side} {
  set file [open $::env(CLUSTER_ENGINE_VIEWS)/dpi_engine_$corner.lib]
  set text [read $file]
  close $file
  set at [string first "timing_type : ${side}_clock_tree_path" $text [string first {pin("clk")} $text]]
  if {$at < 0 || ![regexp {values\("([-0-9.]+)[,"]} [string range $text $at end] -> value]} {
    return 0.0
  }
  return $value
}

# Skew planned for the tree: each engine's clock pin ahead of the cluster flops
# by the mean latency inside it, and the SRAMs 50 ps ahead (40 at the fast
# corner, where the same cells are quicker), because they take 50 ps of hold on
# every input. The tree builder, and the timer with ideal clocks, already put
# each engine's pin ahead by its latest flop inside (by its earliest at the
# early side), so the engines are asked only for the difference to the mean.
# The clock tree options in CTS_LATENCY_ARGS build that into the tree.
proc plan_skew {for_tree} {
  set srams [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*" *] -filter "name == clk"]
  set engines [get_pins u_engine*/clk]
  set late [expr {[engine_tree_path slow max] - [engine_latency slow]}]
  if {$for_tree} {
    set_clock_latency -50 $srams
    set_clock_latency $late $engines
  } else {
    set_clock_latency -max -50 $srams
    set_clock_latency -min -40 $srams
    set_clock_latency -max $late $engines
    set_clock_latency -min [expr {[engine_tree_path fast min] - [engine_latency fast]}] $engines
  }
}

proc flop_clock_pins {pins} {
  set block [ord::get_db_block]
  set found {}
  foreach pin $pins {
    # ports and macro pins end some of these paths
    if {[catch { get_full_name [get_cells -of_objects $pin] } name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      dict set found "[$inst getName]/CLK" 1
    }
  }
  return [dict keys $found]
}

proc spread {times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc report_engine_boundary {} {
  set inputs {in_* ctx_cmd_* ctx_in_* hit_credit}
  set outputs {in_credit hit_* ctx_victim_* ctx_out_*}
  set lines {}
  lappend lines [format "%-10s %-5s %8s %9s %9s %25s %25s %9s %9s" engine corner "clk pin" inside "at flops" \
    "launch mean (min max)" "capture mean (min max)" "skew out" "skew in"]
  foreach engine [lsort [lmap cell [get_cells -filter "ref_name == dpi_engine" *] { get_full_name $cell }]] {
    set drive_pins [get_pins -filter "direction == input" [lmap name $inputs { set name "$engine/$name" }]]
    set take_pins [get_pins -filter "direction == output" [lmap name $outputs { set name "$engine/$name" }]]
    set launch [flop_clock_pins [get_fanin -to $drive_pins -startpoints_only]]
    set capture [flop_clock_pins [get_fanout -from $take_pins -endpoints_only]]
    foreach corner {slow fast} {
      set pin_time [rising_arrival $engine/clk $corner]
      set insertion [engine_latency $corner]
      set inside [expr {$pin_time + $insertion}]
      lassign [spread [lmap pin $launch { rising_arrival $pin $corner }]] launch_mean launch_min launch_max
      lassign [spread [lmap pin $capture { rising_arrival $pin $corner }]] capture_mean capture_min capture_max
      lappend lines [format "%-10s %-5s %8.1f %9.1f %9.1f %9.1f (%6.1f %6.1f) %9.1f (%6.1f %6.1f) %9.1f %9.1f" \
        $engine $corner $pin_time $insertion $inside $launch_mean $launch_min $launch_max \
        $capture_mean $capture_min $capture_max [expr {$inside - $launch_mean}] [expr {$capture_mean - $inside}]]
    }
  }
  return [join $lines \n]
}
