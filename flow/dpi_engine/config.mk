export DESIGN_NAME = dpi_engine
export PLATFORM = asap7

export SDC_FILE = $(PROJECT)/constraints/dpi_engine.func.sdc
export SYNTH_NETLIST_FILES = $(ENGINE_BUILD)/synth/synth.v

# the slow corner times setup, the fast one hold
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/common/dont_use.tcl
include $(ENGINE_BUILD)/floorplan/floorplan.mk
export FLOORPLAN_PLAN = $(ENGINE_BUILD)/floorplan/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/dpi_engine/macros.tcl
export TAPCELL_TCL = $(PROJECT)/flow/dpi_engine/tapcell.tcl
export PDN_TCL = $(PROJECT)/flow/dpi_engine/pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/dpi_engine/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# scan
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/common/scan_stitch.tcl
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = clk {0 1 2 3 4 5 6 7 8} ring_clk 9
export SCAN_MAX_FLOPS = 984
export SCAN_SYNCHRONIZER_FIRST = *.stage1*
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R

# the enable stays free in the flow, so that shift paths are timed too
export SCAN_EN_FREE = 1

# placement
export PLACE_DENSITY = 0.60

# clock tree, routing and finishing, kept apart so that a change there
# restarts the flow from the clock tree
include $(PROJECT)/flow/dpi_engine/layout.mk
