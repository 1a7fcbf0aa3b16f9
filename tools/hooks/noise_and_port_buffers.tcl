# Sourced from the cluster's placement settings; kept in the database for
# every later step.
# The router's repairs otherwise also buffer nets into and over the engines
# against crosstalk, which no limit of the specification asks for. At global
# routing that put thousands of slow repeaters on the buses and left them over
# 100 ps short.
set_signoff_parts -noise_cures 0
# Every port keeps a buffer of its own, which sign-off asks for. Setup repair
# otherwise folded the input buffers of pl_valid, pl_flow and hit_ready into
# the logic behind them.
set_opt_config -keep_port_buffers 1
