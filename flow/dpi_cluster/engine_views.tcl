# Views of a routed level: its LEF, or its Liberty for one corner. One corner a
# session: with several corners loaded, every view would get the slow corner's
# clock-to-output and hide hold misses at the level above. The engine's views
# feed the cluster's flow; the cluster's are hand-off views, written with
# VIEW_NAME=dpi_cluster and VIEW_LEF_EXACT=1, so that the M7 bands stay open in
# its LEF for the chip's buses.
read_db $::env(ENGINE_DB)
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "dpi_engine"}]

if {[info exists ::env(VIEW_LEF)]} {
  if {[info exists ::env(VIEW_LEF_EXACT)] && $::env(VIEW_LEF_EXACT)} {
    # The bands are routing blockages on M7 in the cluster's own layout, which
    # would come out as obstructions and close them to the chip's buses.
    set removed 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
        incr removed
      }
    }
    utl::info FLW 921 "$removed M7 blockages left out of the LEF"
    write_abstract_lef $::env(VIEW_LEF)
  } else {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  }
  exit
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# the stage of the database, from its name: 3 placed, 4 clock tree, 5 and 6 routed
regexp {([0-9])_[^/]*\.odb$} $::env(ENGINE_DB) -> stage

# Past the tree the arcs carry the engine's own clock latency, and the
# max_clock_tree_path arcs give it to the cluster's tree builder.
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage >= 5} {
  # the timer takes extracted wires through a SPEF
  set spef [file rootname $::env(VIEW_LIB)].spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the cluster's own clock tree supplies the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${view_name}_$::env(VIEW_CORNER) $::env(VIEW_LIB)

# Mean arrival at the engine's own flops, from which its port budgets count.
# The tree builder balances to the latest flop that the view gives instead.
# Each flop's rising arrival is taken midway between early and late, in ps;
# the clock pins of SRAMs and engines are left out.
proc mean_clock_arrival {clock} {
  set times {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
    if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock read at [get_full_name $pin]"
    }
    lappend times [expr {($early + $late) / 2.0}]
  }
  if {[llength $times] == 0} {
    error "no flop on clock $clock"
  }
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

set file [open [file rootname $::env(VIEW_LIB)].latency w]
puts $file [format %.2f [mean_clock_arrival clk]]
close $file
