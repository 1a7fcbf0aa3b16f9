set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set with_parasitics [expr {$::env(FLAT_PARASITICS) eq "1"}]

foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) $::env(FLAT_BLOCK_SDC)] {
  if {![file exists $path]} {
    puts "flat_timing: missing $path"
    exit 1
  }
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top

set copies [get_cells -filter "ref_name == $block" *]
if {[llength $copies] == 0} {
  puts "flat_timing: $top holds no $block"
  exit 1
}

# top level, then each copy of the block under its own instance
if {$with_parasitics} {
  foreach path [list $::env(FLAT_SPEF_TOP) $::env(FLAT_SPEF_BLOCK)] {
    if {![file exists $path]} {
      puts "flat_timing: missing $path"
      exit 1
    }
  }
  read_spef $::env(FLAT_SPEF_TOP)
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(FLAT_SPEF_BLOCK)
  }
} else {
  puts "flat_timing: note, no parasitics"
}

# The tree is judged built when no clock port drives registers straight.
set tree_built 1
foreach port [get_ports {clk ring_clk}] {
  set sinks [get_fanout -from $port -endpoints_only -pin_levels 2]
  if {[llength $sinks] > 64} {
    set tree_built 0
  }
}
if {$tree_built} {
  set ::clock_tree_built 1
} elseif {$::env(FLAT_NEED_TREE) eq "1"} {
  puts "flat_timing: the clock ports drive registers with no tree between"
  exit 1
} else {
  puts "flat_timing: note, no clock tree, so clocks stay ideal"
}

read_sdc $::env(FLAT_SDC)

# The block's own exceptions hold inside every copy. Its boundary commands are
# left out, because the top's logic now drives and loads those ports, and its
# names are taken inside the copy.
set boundary {create_clock set_clock_uncertainty set_timing_derate set_driving_cell set_load
  set_input_delay set_output_delay set_case_analysis at_mean_arrival source}
proc inside_copy {command copy arguments} {
  set names {}
  foreach argument $arguments {
    if {[string match -* $argument]} {
      lappend names $argument
    } else {
      lappend names [lmap name $argument {string cat $copy / $name}]
    }
  }
  set found [$command {*}$names]
  if {[llength $found] == 0} {
    error "flat_timing: $names matches nothing"
  }
  return $found
}
foreach copy $copies {
  set ::copy_name [get_full_name $copy]
  foreach command $boundary {
    rename ::$command ::saved_$command
    proc ::$command args {}
  }
  rename ::get_cells ::saved_get_cells
  rename ::get_ports ::saved_get_ports
  proc ::get_cells args {inside_copy ::saved_get_cells $::copy_name $args}
  proc ::get_ports args {inside_copy ::get_pins $::copy_name $args}
  set status [catch {::saved_source $::env(FLAT_BLOCK_SDC)} message]
  foreach command [concat $boundary get_cells get_ports] {
    rename ::$command {}
    rename ::saved_$command ::$command
  }
  if {$status} {
    puts "flat_timing: the exceptions of $block do not apply in $::copy_name: $message"
    exit 1
  }
}

if {$tree_built} {
  set_propagated_clock [all_clocks]
}
