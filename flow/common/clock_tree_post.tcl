set block [ord::get_db_block]
set ::clock_cell_kinds {}

proc clock_cell_kind {master} {
  set name [$master getName]
  if {![dict exists $::clock_cell_kinds $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set kind sink
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set kind buffer
    } elseif {[string match ICG* $name]} {
      set kind gate
    }
    dict set ::clock_cell_kinds $name $kind
  }
  dict get $::clock_cell_kinds $name
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Every net of each clock's network, from its port through buffers and clock
# gates: {net gated sinks buffers}, where gated says that a clock gate lies above.
proc clock_nets {block source} {
  set found {}
  set queue [list [list [[$block findBTerm $source] getNet] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net gated
    set sinks 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [clock_cell_kind [$inst getMaster]] {
        buffer {
          lappend queue [list [output_net $inst] $gated]
          incr buffers
        }
        gate {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend queue [list [output_net $inst] 1]
          }
          incr buffers
        }
        default {
          incr sinks
        }
      }
    }
    lappend found [list $net $gated $sinks $buffers]
  }
  return $found
}

# The tree builder can leave a small gated clock without a tree, which
# sign-off fails. Such a net gets one buffer.
set clock_buffer [lindex $::env(CLOCK_BUFFERS) 0]
set mended 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach item [clock_nets $block [get_full_name $source]] {
      lassign $item net gated sinks buffers
      set driver [net_driver $net]
      if {$sinks > 0 && $buffers == 0 && ($driver eq "NULL" || [clock_cell_kind [$driver getMaster]] ne "buffer")} {
        insert_buffer -net [$net getName] -buffer_cell $clock_buffer \
          -buffer_name clock_mend_$mended -net_name clock_mend_net_$mended
        puts "clock tree: [$net getName] had $sinks sinks and no tree, buffered"
        incr mended
      }
    }
  }
}

# Port budgets count from the registers' mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

global_connect
set cells_before [llength [$block getInsts]]
repair_timing_helper
detailed_placement
check_placement -verbose
puts "clock tree: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# tree figures after repair
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_clock_tree.rpt
set out [open $report w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set fanouts {}
  set buffers 0
  foreach source [get_property $clock sources] {
    foreach item [clock_nets $block [get_full_name $source]] {
      lassign $item net gated sinks count
      incr buffers $count
      if {$sinks > 0} {
        lappend fanouts $sinks
      }
    }
  }
  set fanouts [lsort -integer $fanouts]
  puts $out "$name: $buffers buffers and gates, [llength $fanouts] leaf nets of [lindex $fanouts 0] to [lindex $fanouts end] sinks"
}
close $out
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
