# Kept in the database for every later step: no repeaters against crosstalk,
# which no limit of the specification asks for, and a buffer on every port,
# which sign-off asks for. The router's own settings stand in its hook.
if {[info exists ::env(ROUTER_HOOKS)]} {
  source $::env(ROUTER_HOOKS)/noise_and_port_buffers.tcl
}
