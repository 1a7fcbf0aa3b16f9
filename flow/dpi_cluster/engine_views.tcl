# One corner a session: with several corners loaded, every view would get the
# slow corner's clock-to-output and hide hold misses at the cluster.
read_db $::env(ENGINE_DB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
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
write_timing_model -library_name dpi_engine_$::env(VIEW_CORNER) $::env(VIEW_LIB)

# Mean arrival at the engine's own flops, from which its port budgets count.
# The tree builder balances to the latest flop that the view gives instead.
set file [open [file rootname $::env(VIEW_LIB)].latency w]
puts $file [format %.2f [mean_clock_arrival clk]]
close $file
