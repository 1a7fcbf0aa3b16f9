# the slow corner for latency, the typical one for the clock slew limit
if {$::env(HEADROOM_CORNER) eq "typical"} {
  set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(SRAM_LIBS)]
} else {
  set libs $::env(SLOW_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STEP).odb
# func mode as sign-off reads it
unset ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set micron [$block getDefUnits]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# worst slew and latest rising arrival over the clock pins of a leaf
proc leaf_figures {net} {
  set slew 0
  set arrival 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
    incr sinks
  }
  list $sinks $slew $arrival
}

# leaves that clock the tracker unit's registers
set leaves {}
set flop_master ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match $::env(ECO_SINKS) [$inst getName]] || ![string match SDFH* [$master getName]]} {
    continue
  }
  set flop_master $master
  dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
}

set out [open $::env(HEADROOM_REPORT) a]
puts $out "$::env(HEADROOM_CORNER) corner"
puts $out [format "%-26s %-22s %5s %9s %12s %8s" leaf driver sinks "slew ps" "latency ps" "cap fF"]
set reserve_x [expr {round(([lindex $eco_reserve 0] + [lindex $eco_reserve 2]) / 2 * $micron)}]
set reserve_y [expr {round(([lindex $eco_reserve 1] + [lindex $eco_reserve 3]) / 2 * $micron)}]
set nearest ""
foreach name [lsort -dictionary [dict keys $leaves]] {
  set net [$block findNet $name]
  set driver [driver_of $net]
  lassign [leaf_figures $net] sinks slew arrival
  set capacitance [get_property [get_nets $name] capacitance]
  puts $out [format "%-26s %-22s %5d %9.1f %12.1f %8.1f" $name [[$driver getMaster] getName] $sinks $slew $arrival $capacitance]
  set box [$driver getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $reserve_x) + abs(([$box yMin] + [$box yMax]) / 2 - $reserve_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set nearest [list $distance $net]
  }
}

# Trial: the ECO's 16 flops, placed in the reserve and all hung on the leaf
# nearest to it, which is the worst case for one leaf. Nothing is saved.
set net [lindex $nearest 1]
lassign [leaf_figures $net] sinks slew arrival
lassign $eco_reserve x0 y0 x1 y1
for {set index 0} {$index < 16} {incr index} {
  set flop [odb::dbInst_create $block $flop_master eco_trial_$index]
  set x [expr {$x0 + ($x1 - $x0) * (($index % 4) + 0.5) / 4}]
  set y [expr {$y0 + ($y1 - $y0) * (($index / 4) + 0.5) / 4}]
  $flop setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $flop setPlacementStatus PLACED
  [$flop findITerm CLK] connect $net
}
estimate_parasitics -placement
lassign [leaf_figures $net] trial_sinks trial_slew trial_arrival
puts $out ""
puts $out "trial: 16 flops ([$flop_master getName]) in the reserve on [$net getName] ([[[driver_of $net] getMaster] getName])"
puts $out [format "sinks %d to %d, worst clock slew %.1f to %.1f ps, latest arrival %.1f to %.1f ps" \
  $sinks $trial_sinks $slew $trial_slew $arrival $trial_arrival]
puts $out ""
close $out
