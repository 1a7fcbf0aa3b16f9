# times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 909 [get_ports clk]

# ring clock, asynchronous to clk
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sets SCAN_EN_FREE to leave the enable open, so that shift paths are
# timed and get hold repair there.
if {![info exists ::env(SCAN_EN_FREE)]} {
  # scan shift is off in functional mode and in capture
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the kit's SRAMs have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# payload port
set core_outside [at_mean_arrival clk]
set payload_in [get_ports {pl_valid pl_data[*] pl_flow[*] pl_sop pl_eop pl_bytes[*] pl_close}]
set_input_delay {*}$core_outside -max 410 $payload_in
set_input_delay {*}$core_outside -min 0 $payload_in
set_output_delay {*}$core_outside -max 365 [get_ports pl_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pl_ready]

# hit port
set hit_out [get_ports {hit_valid hit_flow[*] hit_rule[*] hit_offset[*]}]
set_output_delay {*}$core_outside -max 365 $hit_out
set_output_delay {*}$core_outside -min 0 $hit_out
set_input_delay {*}$core_outside -max 410 [get_ports hit_ready]
set_input_delay {*}$core_outside -min 0 [get_ports hit_ready]

# ring ports
set ring_outside [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 1600 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 1600 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Scan ports carry nothing that is sampled in functional mode or in capture,
# so they keep only a tenth of the core period outside. Shift mode times them.
# the list is written from the flow's chain lists by scripts/scan_ports.py
set scan_ports {clk {0 1 2 3 4 5 6 7 8 10 11 12 13 14 15 16 17 18 20 21 22 23 24 25 26 27 28 30 31 32 33 34 35 36 37 38 40 41 42 43 44} ring_clk {9 19 29 39 45}}
if {[llength [get_ports scan_in[*]]] != [llength [concat {*}[dict values $scan_ports]]]} {
  error "scan ports: the constraints list [llength [concat {*}[dict values $scan_ports]]] chains"
}
foreach {clock chains} $scan_ports {
  set outside [at_mean_arrival $clock]
  foreach chain $chains {
    set_input_delay {*}$outside -max 91 [get_ports scan_in[$chain]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$outside -max 91 [get_ports scan_out[$chain]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
  }
}

# Crossings of the cluster's own ring node (node 0) and the asynchronous
# resets. Each is bounded to one core period with the clock trees left out,
# and has no hold check.
set crossing_bound 909

set request_sync [get_pins u_ring_top.u_node.u_request_sync.stage1*/D]
# ring_clk to clk: request toggle into the core's two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
# the toggle is taken twice before use, so it needs no hold check
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

set ring_held [get_pins {u_ring_top.u_node.header_hold*/CLK u_ring_top.u_node.held_data*/CLK}]
# ring_clk to clk: header and data word, held from before the request toggles until the acknowledge returns
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_held -to [get_clocks clk]
# the held words are stable while the core reads them, so they need no hold check
set_false_path -hold -from $ring_held -to [get_clocks clk]

set acknowledge_sync [get_pins u_ring_top.u_node.u_ack_sync.stage1*/D]
# clk to ring_clk: acknowledge toggle into the ring's two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
# the toggle is taken twice before use, so it needs no hold check
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

set core_held [get_pins {u_ring_top.u_node.core_reply_data*/CLK u_ring_top.u_node.core_reply_error*/CLK}]
# clk to ring_clk: reply word and error bit, held from before the acknowledge toggles
set_max_delay $crossing_bound -ignore_clock_latency -from $core_held -to [get_clocks ring_clk]
# the held reply is stable while the ring reads it, so it needs no hold check
set_false_path -hold -from $core_held -to [get_clocks ring_clk]

set core_reset_sync [get_pins u_ring_top.u_node.u_core_reset_sync.stage1*/D]
# clk to ring_clk: synchronized core reset into the ring's two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $core_reset_sync
# the reset level is taken twice before use, so it needs no hold check
set_false_path -hold -from [get_clocks clk] -to $core_reset_sync

set resets [get_ports {rst_n ring_rst_n}]
# resets asserted at any time, taken in each domain by a two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
# assertion has no clock, so it has no hold check
set_false_path -hold -from $resets

set engine_resets [get_pins {u_engine*/rst_n u_engine*/ring_rst_n}]
# the engines take the raw resets into their own synchronizers, and their views have no check here
set_max_delay $crossing_bound -ignore_clock_latency -to $engine_resets
# assertion has no clock, so it has no hold check
set_false_path -hold -to $engine_resets
