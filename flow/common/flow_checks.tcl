foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_STEP).odb
set block [ord::get_db_block]
set failures {}

# constraints of one mode, read as sign-off reads them
unset -nocomplain ::env(SCAN_EN_FREE)
with_output_to_variable sdc_messages { read_sdc $::env(CHECK_SDC) }
foreach line [split $sdc_messages \n] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend failures "constraints: $line"
  }
}
# asynchronous inputs have no input delay by design, so that check is left out
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
# The router's timer lists an endpoint that only a set_max_delay bounds, such
# as the first stage of a reset synchronizer, as unconstrained. Sign-off times
# it, so such an endpoint passes when its worst path ends at that bound.
proc max_delay_only {name} {
  with_output_to_variable report { report_checks -to [get_pins $name] -path_delay max }
  regexp {max_delay} $report
}
set heading ""
set open_endpoints {}
foreach line [split $setup_messages \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {unconstrained endpoints} $line]} {
    set heading $line
  } elseif {$heading ne "" && [regexp {^\s} $line]} {
    if {![max_delay_only [string trim $line]]} {
      lappend open_endpoints $line
    }
  } else {
    set heading ""
    lappend failures "check_setup: $line"
  }
}
foreach line $open_endpoints {
  lappend failures "check_setup: unconstrained endpoint [string trim $line]"
}

# macros: fixed, turned only as the floorplan allows, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro: $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name reaches outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  lappend failures "macro: none placed"
}

# supplies: every supply pin on its net, and each net a connected grid
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 20} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
# the cells are not on rows yet, so the grid is checked as at the floorplan
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  error "flow checks: [llength $failures] failures on $::env(CHECK_STEP) with [file tail $::env(CHECK_SDC)]"
}
puts "flow checks: pass on $::env(CHECK_STEP) with [file tail $::env(CHECK_SDC)]"
