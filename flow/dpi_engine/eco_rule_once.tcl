# The functional ECO on the routed engine: each rule reports once per flow.
# The base database is copied in as 6_0_base. Only the cells below are added,
# the 16 active_spare flops and their hold muxes go, and every other cell
# keeps its place. Nets whose pins change lose their wires and are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_BASE_SPEF_DIR)/6_final.$corner.spef
}
puts "eco: the base layout"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDefUnits]

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "eco: no cell $name"
  }
  return $found
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is open"
  }
  return $net
}

# registers by name
set e4_fire {}
set staging_spare {}
set active_spare {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_rule_tracker\.e4_fire\[(\d+)\]\$} $name -> bit]} {
    dict set e4_fire $bit $inst
  } elseif {[regexp {^u_context_store\.staging_spare\[(\d+)\]\$} $name -> bit]} {
    dict set staging_spare $bit $inst
  } elseif {[regexp {^u_context_store\.active_spare\[(\d+)\]\$} $name -> bit]} {
    dict set active_spare $bit $inst
  } elseif {[regexp {^u_context_store\.e3_change\$} $name]} {
    set e3_change $inst
  } elseif {[regexp {^u_matcher_array\.e3_valid\$} $name]} {
    set e3_valid $inst
  }
}
if {[dict size $e4_fire] != 64 || [dict size $staging_spare] != 16 || [dict size $active_spare] != 16} {
  error "eco: found [dict size $e4_fire] e4_fire, [dict size $staging_spare] staging_spare and [dict size $active_spare] active_spare flops"
}

# wired signals before the change: pins, masters and places of every routed
# net. The master counts, since a cell resized in place has other pin shapes.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set original {}
set original_place {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
  dict set original_place [$inst getName] [$inst getLocation]
}

set routed {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    dict set routed [$net getName] [net_signature $net]
  }
}

remove_fillers
global_route -start_incremental

set added {}
proc add_cell {name cell} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  if {$inst eq "NULL"} {
    error "eco: can't create $name"
  }
  lappend ::added $inst
  return $inst
}

# nets take a suffix, since a Verilog name can't be both a net and a cell
proc new_net {name} {
  set net [odb::dbNet_create $::block ${name}_wire]
  $net setSigType SIGNAL
  return $net
}

proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Select and valid in both polarities. The flops give only QN, which also
# ends paths of the tracker loop, so each feeds one inverter beside its flop
# and the trackers take copies from there.
proc both_polarities {name flop} {
  set high [new_net ${name}]
  set low [new_net ${name}_n]
  set first [add_cell ${name}_inv INVx2_ASAP7_75t_R]
  wire $first A [net_of $flop QN]
  wire $first Y $high
  set second [add_cell ${name}_n_inv INVx4_ASAP7_75t_R]
  wire $second A $high
  wire $second Y $low
  dict set ::near_flop $first $flop
  dict set ::near_flop $second $flop
  list $high $low
}

set near_flop {}
lassign [both_polarities eco_restore_select $e3_change] restore_high restore_low
lassign [both_polarities eco_e3_valid $e3_valid] valid_high valid_low

# Gate cells on the fire nets, in LVT because the fire nets end the tracker
# loop. The fired bit is taken from the registered reports, off the loop.
for {set tracker 0} {$tracker < 16} {incr tracker} {
  set prefix eco_rule_once_$tracker
  set fire {}
  set report_low {}
  for {set lane 0} {$lane < 4} {incr lane} {
    set flop [dict get $e4_fire [expr {16 * $lane + $tracker}]]
    lappend fire [net_of $flop D]
    lappend report_low [net_of $flop QN]
  }
  set lane3 [dict get $e4_fire [expr {48 + $tracker}]]

  # the fired flop takes the clock leaf and scan enable of its tracker's lane 3 report
  set fired [add_cell "u_rule_tracker.fired\\\[$tracker\\\]\$_DFF_P_" SDFHx1_ASAP7_75t_R]
  set fired_low [new_net ${prefix}_fired_n]
  wire $fired CLK [net_of $lane3 CLK]
  wire $fired SE [net_of $lane3 SE]
  wire $fired QN $fired_low

  # flow_fired, low
  set flow_low [new_net ${prefix}_flow_fired_n]
  set cell [add_cell ${prefix}_flow AND5x1_ASAP7_75t_R]
  foreach pin {A B C D E} net [concat [list $fired_low] $report_low] {
    wire $cell $pin $net
  }
  wire $cell Y $flow_low

  # fired_start: the restored bit at a flow change, else flow_fired
  set start_low [new_net ${prefix}_start_n]
  set start [new_net ${prefix}_start]
  set cell [add_cell ${prefix}_start_mux AO22x1_ASAP7_75t_R]
  wire $cell A1 $restore_high
  wire $cell A2 [net_of [dict get $staging_spare $tracker] QN]
  wire $cell B1 $restore_low
  wire $cell B2 $flow_low
  wire $cell Y $start_low
  set cell [add_cell ${prefix}_start_inv INVx1_ASAP7_75t_R]
  wire $cell A $start_low
  wire $cell Y $start

  # next fired bit: fired_start with a lane group, flow_fired without
  set next [new_net ${prefix}_fired_next]
  set cell [add_cell ${prefix}_next AOI22x1_ASAP7_75t_R]
  wire $cell A1 $valid_high
  wire $cell A2 $start_low
  wire $cell B1 $valid_low
  wire $cell B2 $flow_low
  wire $cell Y $next
  wire $fired D $next

  # each lane reports only if neither fired_start nor an earlier lane has fired
  lassign $fire fire0 fire1 fire2 fire3
  set clear1 [new_net ${prefix}_clear1]
  set clear2 [new_net ${prefix}_clear2]
  set clear3 [new_net ${prefix}_clear3]
  set cell [add_cell ${prefix}_clear1 NOR2x1_ASAP7_75t_L]
  wire $cell A $start
  wire $cell B $fire0
  wire $cell Y $clear1
  set cell [add_cell ${prefix}_clear2 NOR3x1_ASAP7_75t_L]
  wire $cell A $start
  wire $cell B $fire0
  wire $cell C $fire1
  wire $cell Y $clear2
  set cell [add_cell ${prefix}_clear3 NOR3x1_ASAP7_75t_L]
  wire $cell A $fire0
  wire $cell B $fire1
  wire $cell C $fire2
  wire $cell Y $clear3

  set gates [list \
    [list AND2x2_ASAP7_75t_L [list A $start_low B $fire0]] \
    [list AND2x2_ASAP7_75t_L [list A $clear1 B $fire1]] \
    [list AND2x2_ASAP7_75t_L [list A $clear2 B $fire2]] \
    [list AND3x1_ASAP7_75t_L [list A $clear3 B $start_low C $fire3]]]
  for {set lane 0} {$lane < 4} {incr lane} {
    lassign [lindex $gates $lane] cell_name pins
    set cell [add_cell ${prefix}_report$lane $cell_name]
    foreach {pin net} $pins {
      wire $cell $pin $net
    }
    set report [new_net ${prefix}_report$lane]
    wire $cell Y $report
    wire [dict get $e4_fire [expr {16 * $lane + $tracker}]] D $report
  }

  # The active_spare flop gives way to the fired flop: its logic loads now
  # read flow_fired, and the fired flop takes its place in the scan chain.
  set spare [dict get $active_spare $tracker]
  set spare_low [net_of $spare QN]
  set spare_next [net_of $spare D]
  wire $fired SI [net_of $spare SI]
  foreach iterm [$spare_next getITerms] {
    if {[$iterm isOutputSignal]} {
      set hold_mux [$iterm getInst]
    }
  }
  set chain {}
  foreach iterm [$spare_low getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $spare || $inst eq $hold_mux} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    # a hold buffer on the chain serves the chain alone
    set sinks [list $iterm]
    while {[llength $sinks] == 1 && [string match {HB*} [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
      set out [[[lindex $sinks 0] getInst] findITerm Y]
      set sinks {}
      foreach next [[$out getNet] getITerms] {
        if {[$next isInputSignal]} {
          lappend sinks $next
        }
      }
    }
    set scan [lmap sink $sinks {expr {[[$sink getMTerm] getName] eq "SI"}}]
    if {[lsearch $scan 0] < 0} {
      lappend chain $iterm
    } elseif {[lsearch $scan 1] >= 0} {
      error "eco: [$inst getName]/$name feeds both the scan chain and logic"
    }
  }
  foreach iterm $chain {
    $iterm disconnect
    $iterm connect $fired_low
  }
  set logic_loads {}
  foreach iterm [$spare_low getITerms] {
    if {[$iterm getInst] ne $spare && [$iterm getInst] ne $hold_mux} {
      lappend logic_loads $iterm
    }
  }
  foreach iterm $logic_loads {
    $iterm disconnect
    $iterm connect $flow_low
  }
  if {[llength [$spare_next getITerms]] != 2} {
    error "eco: the hold mux of [$spare getName] drives more than its flop"
  }
  puts "eco: tracker $tracker, [llength $chain] scan and [llength $logic_loads] logic loads moved from [$spare getName]"
  odb::dbInst_destroy $spare
  odb::dbInst_destroy $hold_mux
  foreach net [list $spare_low $spare_next] {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# New cells start among the report flops of their tracker, the shared
# inverters beside their flops, and the placer legalizes them.
proc middle {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

foreach inst $added {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $near_flop $inst]} {
    set flops [list [dict get $near_flop $inst]]
  } elseif {[regexp {^eco_rule_once_(\d+)_} $name -> tracker] || [regexp {fired\[(\d+)\]} $name -> tracker]} {
    set flops [lmap lane {0 1 2 3} {dict get $e4_fire [expr {16 * $lane + $tracker}]}]
  } else {
    error "eco: no place for $name"
  }
  $inst setLocation {*}[middle $flops]
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $added] cells added, 32 removed"

# Only new and resized cells may move: every other one is locked while the
# placer legalizes, and keeps its own status after.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set kept [expr {[dict exists $::original $name] && [dict get $::original $name] eq [[$inst getMaster] getName]}]
    if {$kept && [$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

legalize
global_route -end_incremental
estimate_parasitics -global_routing
puts "eco: after the change"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_nets eco_rule_once_*_wire] -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through [get_nets eco_rule_once_*_wire] -digits 1

# cells of the base layout whose master changed
proc resized_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::original $name] && [dict get $::original $name] ne [[$inst getMaster] getName]} {
      lappend cells $inst
    }
  }
  return $cells
}

# repairs, on global-route parasitics
global_route -start_incremental
set before [llength [$block getInsts]]
repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN)
set slew_resized [lmap inst [resized_cells] {$inst getName}]
if {[info exists ::env(ROUTER_HOOKS)]} {
  source $::env(ROUTER_HOOKS)/eco_repair.tcl
} else {
  repair_timing -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN)
}
legalize
global_route -end_incremental
estimate_parasitics -global_routing
puts "eco: after repair, [expr {[llength [$block getInsts]] - $before}] more cells"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing repair resizes more cells than the failing paths need, and each
# resize counts against the ECO's budget. One is taken back where the cell
# still stands where it stood and the old master is no wider, so that it fits
# its place, and where setup stays met, hold keeps repair's margin and no
# slew, load or fanout limit is newly broken without it. The resizes of the
# slew repair before it stay.
set limits_broken [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]
set taken_back 0
foreach inst [resized_cells] {
  set name [$inst getName]
  set current [$inst getMaster]
  set old [[ord::get_db] findMaster [dict get $original $name]]
  if {$name in $slew_resized || [$inst getLocation] ne [dict get $original_place $name]
      || [$old getWidth] > [$current getWidth]} {
    continue
  }
  $inst swapMaster $old
  set broken [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  if {[worst_slack -max] < 0 || [worst_slack -min] < $::env(ROUTED_HOLD_MARGIN)
      || [lindex $broken 0] > [lindex $limits_broken 0] || [lindex $broken 1] > [lindex $limits_broken 1]
      || [lindex $broken 2] > [lindex $limits_broken 2]} {
    $inst swapMaster $current
  } else {
    incr taken_back
  }
}
puts "eco: $taken_back resizes taken back"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set resized [resized_cells]
puts "eco: [llength $resized] cells resized in place"
foreach inst $resized {
  puts "eco: resized [$inst getName] [dict get $original [$inst getName]] -> [[$inst getMaster] getName]"
}

# Every net whose pins, masters or places changed loses its wires. The
# incremental global route has already removed those of the nets it routed.
set destroyed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $routed $name] || [dict get $routed $name] ne [net_signature $net]} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $destroyed more nets lose their wires here"

set rerouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend rerouted [$net getName]
  }
}
foreach name [lsort $rerouted] {
  puts "eco: route again $name"
}
puts "eco: [llength $rerouted] nets to route again"

# a resized cell's old wires may miss its new pins
set kept {}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend kept "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $kept] > 0} {
  error "eco: [llength $kept] pins of resized cells keep their old wires: [lrange $kept 0 9]"
}
puts "eco: every net of the [llength $resized] resized cells is routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_route_drc.rpt -verbose 1
filler_placement $::env(ROUTED_FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_1_fill.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "eco: routed"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
file delete $spef

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
