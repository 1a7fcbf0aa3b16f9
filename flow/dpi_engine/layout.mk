# clock tree
export PRE_CTS_TCL = $(PROJECT)/flow/common/clock_tree_pre.tcl
export POST_CTS_TCL = $(PROJECT)/flow/common/clock_tree_post.tcl
export CLOCK_TREE_SDC = $(SDC_FILE)
export CLOCK_BUFFERS = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# Skew is bounded under sign-off's 45 ps for the port registers (the router's
# option for it stands in CTS_SKEW_ARGS).
export CTS_MAX_SKEW = 30
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CLOCK_BUFFERS)} -sink_clustering_size 24 $(CTS_SKEW_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1

# hold at the fast corner, with room for the routed wires
export HOLD_SLACK_MARGIN = 15

# fill cells only, since decaps placed after routing can break spacing to the wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# Last repairs on the routed database, in place of metal fill. HB hold cells
# that drive SRAM inputs over long wires met the slew limit at global route
# and broke it once routed.
export POST_DENSITY_FILL_TCL = $(PROJECT)/flow/common/routed_repair.tcl
export ROUTED_FILL_CELLS = $(FILL_CELLS)
export ROUTED_SLEW_MARGIN = 10
export ROUTED_HOLD_MARGIN = 5

# a SPEF for each corner
export POST_FINAL_REPORT_TCL = $(PROJECT)/flow/common/final_parasitics.tcl
