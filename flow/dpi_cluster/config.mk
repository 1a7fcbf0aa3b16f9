export PLATFORM = asap7
export DESIGN_NAME = dpi_cluster
export DESIGN_NICKNAME = dpi_cluster

export CLUSTER_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(CLUSTER_FLOW)/../..)
CLUSTER_BUILD ?= $(PROJECT_ROOT)/build/dpi_cluster
ENGINE_VIEWS ?= $(CLUSTER_BUILD)/engine_views
export CLUSTER_FLOORPLAN = $(CLUSTER_BUILD)/floorplan/floorplan.tcl

# synthesis runs ahead of the flow, which starts from its netlist
export SYNTH_NETLIST_FILES = $(CLUSTER_BUILD)/synth/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/dpi_cluster.func.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# the enable stays free in the flow, so that shift paths are timed too
export SCAN_EN_FREE = 1

# engines and the top's SRAMs; the slow corner times setup, the fast one hold
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export ADDITIONAL_LEFS = $(ENGINE_VIEWS)/dpi_engine.lef $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(ENGINE_VIEWS)/dpi_engine_slow.lib $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/dpi_engine_slow.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/dpi_engine_fast.lib $(SRAM_LIBS)

# floorplan; the engine views are written before it exists
-include $(CLUSTER_BUILD)/floorplan/floorplan.mk
export IO_CONSTRAINTS = $(CLUSTER_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CLUSTER_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(CLUSTER_FLOW)/tapcell.tcl
export PDN_TCL = $(CLUSTER_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# scan: the cluster's own chains end at its scan ports, the engines' pass through their pins
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = clk {40 41 42 43 44} ring_clk 45
export SCAN_MAX_FLOPS = 1000
export SCAN_SYNCHRONIZER_FIRST = *.stage1*

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CLUSTER_FLOW)/place_settings.tcl
export PLACE_DENSITY = 0.55

# clock tree: timing is repaired in the hook, once the port budgets follow the tree
export CLUSTER_FUNC_SDC = $(PROJECT_ROOT)/constraints/dpi_cluster.func.sdc
export CLUSTER_ENGINE_VIEWS = $(ENGINE_VIEWS)
export PRE_CTS_TCL = $(CLUSTER_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(CLUSTER_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MIN_CLK_ROUTING_LAYER = M5
# skew bounded, and the engines' latency built in (the router's options for
# both stand in CTS_SKEW_ARGS and CTS_LATENCY_ARGS)
export CTS_MAX_SKEW = 30
export CTS_ARGS = -repair_clock_nets $(CTS_SKEW_ARGS) $(CTS_LATENCY_ARGS)
export HOLD_SLACK_MARGIN = 10

# Sign-off's extraction read the hit paths 8 ps slower than the flow's own, so
# setup is repaired with room for that before the routes exist.
export SETUP_SLACK_MARGIN = 20

# Repairs keep each cell's threshold voltage, and a pass of their own swaps
# only where setup still misses. Free swaps took SLVT to a third of the cells,
# over the specification's share.
export SKIP_VT_SWAP = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/route_pre.tcl

# fill cells only: decaps placed after routing can break spacing to its wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# last repairs on the routed database, in place of metal fill, which the
# platform does not define; then a SPEF for each corner
export POST_DENSITY_FILL_TCL = $(PROJECT_ROOT)/flow/common/routed_repair.tcl
export ROUTED_FILL_CELLS = $(FILL_CELLS)
export ROUTED_SLEW_MARGIN = 10
export ROUTED_HOLD_MARGIN = 5
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/common/final_parasitics.tcl

# layout: the engines' own layout goes into the merge
export ADDITIONAL_GDS = $(ENGINE_GDS)
