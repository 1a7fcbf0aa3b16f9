# constraints of one mode with every helper and variable resolved, for tools
# that can't source the sign-off command's SDC helpers
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)
read_sdc $::env(SDC_IN)
write_sdc -no_timestamp $::env(SDC_OUT)
