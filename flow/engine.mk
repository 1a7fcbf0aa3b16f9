ENGINE_BUILD := $(BUILD)/dpi_engine
ENGINE_SYNTH := $(ENGINE_BUILD)/synth
ENGINE_PLAN := $(ENGINE_BUILD)/floorplan
ENGINE_RESULTS := $(ENGINE_BUILD)/results/asap7/dpi_engine/base
ENGINE_RTL := $(addprefix $(PROJECT)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PROJECT)/designs/dpi_engine.json"))["files"]))'))
ENGINE_SDC := $(PROJECT)/constraints/dpi_engine.func.sdc
ENGINE_FLOW := $(PROJECT)/flow/dpi_engine
ENGINE_SRAMS := fakeram7_256x32 fakeram7_64x256
ASAP7 := $(FLOW_HOME)/platforms/asap7
ENGINE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,$(ENGINE_SRAMS),$(ASAP7)/lef/$(sram).lef)

# synthesis
$(ENGINE_SYNTH)/synth.v: $(ENGINE_RTL) $(ENGINE_SDC) $(PROJECT)/tools/synth.tcl
	$(call synthesize,$(ENGINE_SYNTH),DESIGN_NAME=dpi_engine VERILOG_FILES="$(ENGINE_RTL)" SDC_FILE=$(ENGINE_SDC) \
	  MACROS="$(ENGINE_SRAMS)" PLATFORM_DIR=$(ASAP7) NUM_CORES=$(THREADS) $(if $(MATCHERS),MATCHERS=$(MATCHERS)))

# outline, macro places and pin groups
$(ENGINE_PLAN)/floorplan.tcl $(ENGINE_PLAN)/floorplan.mk: $(ENGINE_SYNTH)/synth.v $(ENGINE_FLOW)/floorplan.py
	$(PYTHON) $(ENGINE_FLOW)/floorplan.py --netlist $< --top dpi_engine --out $(ENGINE_PLAN) --lef $(ENGINE_LEFS)

# The stock flow runs one step at a time. Each step below lists the project's
# own files that it reads, so that a change there restarts the flow from it.
ENGINE_MAKE = $(MAKE) --no-print-directory -C $(ENGINE_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ENGINE_FLOW)/config.mk WORK_HOME=$(ENGINE_BUILD) PROJECT=$(PROJECT) ENGINE_BUILD=$(ENGINE_BUILD) \
  NUM_CORES=$(THREADS) $(FLOW_TOOL)
ENGINE_STEP = $(ENGINE_MAKE) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# DFFHQx4 has no scan twin. Scan flops and clock gates stay free here, so that
# repairs can size those that the netlist holds; no other cell matches them.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

ENGINE_CONFIG := $(ENGINE_FLOW)/config.mk $(ENGINE_PLAN)/floorplan.mk

$(ENGINE_RESULTS)/1_synth.odb: $(ENGINE_SYNTH)/synth.v $(ENGINE_SDC) $(ENGINE_CONFIG)
	mkdir -p $(ENGINE_RESULTS)
	cp $(ENGINE_SYNTH)/synth.v $(ENGINE_RESULTS)/1_2_yosys.v
	cp $(ENGINE_SDC) $(ENGINE_RESULTS)/1_2_yosys.sdc
	$(ENGINE_STEP) do-1_synth

$(ENGINE_RESULTS)/2_1_floorplan.odb: $(ENGINE_RESULTS)/1_synth.odb $(PROJECT)/flow/common/dont_use.tcl $(PROJECT)/flow/common/scan_swap.tcl
	$(ENGINE_STEP) do-2_1_floorplan

$(ENGINE_RESULTS)/2_2_floorplan_macro.odb: $(ENGINE_RESULTS)/2_1_floorplan.odb $(ENGINE_FLOW)/macros.tcl $(ENGINE_PLAN)/floorplan.tcl
	$(ENGINE_STEP) do-2_2_floorplan_macro

$(ENGINE_RESULTS)/2_3_floorplan_tapcell.odb: $(ENGINE_RESULTS)/2_2_floorplan_macro.odb $(ENGINE_FLOW)/tapcell.tcl
	$(ENGINE_STEP) do-2_3_floorplan_tapcell

$(ENGINE_RESULTS)/2_4_floorplan_pdn.odb: $(ENGINE_RESULTS)/2_3_floorplan_tapcell.odb $(ENGINE_FLOW)/pdn.tcl $(ENGINE_FLOW)/pins.tcl
	$(ENGINE_STEP) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(ENGINE_RESULTS)/3_2_place_iop.odb: $(ENGINE_RESULTS)/2_4_floorplan_pdn.odb
	$(ENGINE_STEP) do-3_1_place_gp_skip_io do-3_2_place_iop

$(ENGINE_RESULTS)/3_3_place_gp.odb: $(ENGINE_RESULTS)/3_2_place_iop.odb $(PROJECT)/flow/common/scan_stitch.tcl
	$(ENGINE_STEP) do-3_3_place_gp

$(ENGINE_RESULTS)/3_4_place_resized.odb: $(ENGINE_RESULTS)/3_3_place_gp.odb
	$(ENGINE_STEP) do-3_4_place_resized

$(ENGINE_RESULTS)/3_5_place_dp.odb: $(ENGINE_RESULTS)/3_4_place_resized.odb
	$(ENGINE_STEP) do-3_5_place_dp do-3_place do-3_place.sdc

# a DEF and a netlist beside each saved step, for the tools that can't read the router's database
$(ENGINE_RESULTS)/%.def: $(ENGINE_RESULTS)/%.odb $(PROJECT)/flow/common/write_views.tcl
	$(ENGINE_STEP) run RUN_SCRIPT=$(PROJECT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$* VIEW_STEP=$*

ENGINE_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

# From the clock tree on, hold repair may use the HB delay cells, which the
# platform's *xp* pattern bars with the other weak cells.
LAYOUT_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* N*xp*_ASAP7* X*xp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* HAxp*_ASAP7* \
  DFFHQx4_ASAP7*
ENGINE_LAYOUT_STEP = $(ENGINE_MAKE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"
ENGINE_LAYOUT := $(ENGINE_FLOW)/layout.mk

# clock tree, with setup and hold repaired behind it
$(ENGINE_RESULTS)/4_1_cts.odb: $(ENGINE_RESULTS)/3_5_place_dp.odb $(ENGINE_LAYOUT) $(ENGINE_SDC) \
  $(PROJECT)/flow/common/clock_tree_pre.tcl $(PROJECT)/flow/common/clock_tree_post.tcl
	$(ENGINE_LAYOUT_STEP) do-4_1_cts do-4_cts

# global route, with repair on its parasitics
$(ENGINE_RESULTS)/5_1_grt.odb: $(ENGINE_RESULTS)/4_1_cts.odb
	$(ENGINE_LAYOUT_STEP) do-5_1_grt

$(ENGINE_RESULTS)/5_2_route.odb: $(ENGINE_RESULTS)/5_1_grt.odb
	$(ENGINE_LAYOUT_STEP) do-5_2_route

$(ENGINE_RESULTS)/5_3_fillcell.odb: $(ENGINE_RESULTS)/5_2_route.odb
	$(ENGINE_LAYOUT_STEP) do-5_3_fillcell do-5_route do-5_route.sdc

# The last repairs, on the routed database, then the final report, which
# writes the DEF and netlist itself, and a SPEF for each corner.
$(ENGINE_RESULTS)/6_1_fill.odb: $(ENGINE_RESULTS)/5_3_fillcell.odb $(PROJECT)/flow/common/routed_repair.tcl
	$(ENGINE_LAYOUT_STEP) do-6_1_fill do-6_1_fill.sdc

$(ENGINE_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_final.def $(ENGINE_RESULTS)/6_final.v &: $(ENGINE_RESULTS)/6_1_fill.odb \
  $(PROJECT)/flow/common/final_parasitics.tcl
	$(ENGINE_LAYOUT_STEP) do-6_final.sdc do-6_report

$(ENGINE_RESULTS)/6_final.gds: $(ENGINE_RESULTS)/6_final.def
	$(ENGINE_LAYOUT_STEP) do-gds

ENGINE_ROUTED := 4_1_cts 5_1_grt 5_2_route 6_1_fill

# the ECO's 16 flops tried on the clock leaves beside the trackers
$(ENGINE_BUILD)/eco_headroom.txt: $(ENGINE_RESULTS)/6_final.odb $(ENGINE_FLOW)/eco_headroom.tcl
	rm -f $@.partial
	for corner in slow typical; do \
	  $(ENGINE_STEP) run RUN_SCRIPT=$(ENGINE_FLOW)/eco_headroom.tcl RUN_LOG_NAME_STEM=eco_headroom_$$corner \
	    VIEW_STEP=6_final ECO_SINKS='u_rule_tracker.*' HEADROOM_CORNER=$$corner HEADROOM_REPORT=$@.partial || exit 1; \
	done
	mv $@.partial $@

.PHONY: engine-cts engine-grt engine-route engine-eco-headroom
engine-eco-headroom: $(ENGINE_BUILD)/eco_headroom.txt
engine-cts: $(ENGINE_RESULTS)/4_1_cts.def
engine-grt: $(ENGINE_RESULTS)/5_1_grt.def
engine-route: $(addprefix $(ENGINE_RESULTS)/,$(addsuffix .def,$(ENGINE_ROUTED)) 6_final.def 6_final.gds)

# placed timing at the slow corner, in func mode
$(ENGINE_BUILD)/place_timing.txt: $(ENGINE_RESULTS)/3_5_place_dp.odb $(ENGINE_FLOW)/report_timing.tcl
	$(ENGINE_STEP) run RUN_SCRIPT=$(ENGINE_FLOW)/report_timing.tcl RUN_LOG_NAME_STEM=place_timing \
	  VIEW_STEP=3_5_place_dp TIMING_REPORT=$@

.PHONY: engine-synth engine-floorplan engine-gp engine-place engine-restart
engine-synth: $(ENGINE_SYNTH)/synth.v
engine-floorplan: $(ENGINE_RESULTS)/2_4_floorplan_pdn.def
engine-gp: $(ENGINE_RESULTS)/3_3_place_gp.def
engine-place: $(addprefix $(ENGINE_RESULTS)/,$(addsuffix .def,$(ENGINE_STAGES))) $(ENGINE_BUILD)/place_timing.txt

# make engine-restart FROM=3_3_place_gp reruns that step and every later one,
# through placement or, with GOAL=engine-route, through the GDS
GOAL ?= engine-place
engine-restart:
	rm -f $(ENGINE_RESULTS)/$(FROM).odb
	$(MAKE) $(GOAL)

# a small picture of the placement
$(BUILD)/dpi_engine_place.png: $(ENGINE_RESULTS)/3_5_place_dp.def $(PROJECT)/flow/common/picture.tcl
	PICTURE_LEFS="$(ENGINE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(ENGINE_BUILD)/place_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(PROJECT)/flow/common/picture.tcl > $(ENGINE_BUILD)/picture.log 2>&1
	convert $(ENGINE_BUILD)/place_full.png -colors 8 $@

# and of the routed engine, wires shown
$(BUILD)/dpi_engine_route.png: $(ENGINE_RESULTS)/6_final.def $(PROJECT)/flow/common/picture.tcl
	PICTURE_LEFS="$(ENGINE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(ENGINE_BUILD)/route_full.png PICTURE_NETS=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(PROJECT)/flow/common/picture.tcl > $(ENGINE_BUILD)/picture_route.log 2>&1
	convert $(ENGINE_BUILD)/route_full.png -colors 8 $@

.PHONY: engine-picture
engine-picture: $(BUILD)/dpi_engine_place.png $(BUILD)/dpi_engine_route.png

# CI: the flow through global placement, held to its constraints, macros and supplies
ENGINE_MODES := func shift

$(ENGINE_BUILD)/checks/flow_%.ok: $(ENGINE_RESULTS)/3_3_place_gp.odb $(PROJECT)/constraints/dpi_engine.%.sdc $(PROJECT)/flow/common/flow_checks.tcl
	mkdir -p $(dir $@)
	$(ENGINE_STEP) run RUN_SCRIPT=$(PROJECT)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=flow_checks_$* \
	  CHECK_STEP=3_3_place_gp CHECK_SDC=$(PROJECT)/constraints/dpi_engine.$*.sdc
	touch $@

# the floorplan and scan targets, on the placed design or the one that CI placed
ENGINE_CHECK_FLOORPLAN = $(PYTHON) $(PROJECT)/scripts/check_floorplan.py --plan $(ENGINE_PLAN)/floorplan.json \
  --config $(ENGINE_FLOW)/config.mk --lef $(ENGINE_LEFS) --def

$(ENGINE_BUILD)/checks/floorplan_%.txt: $(ENGINE_RESULTS)/%.def $(PROJECT)/scripts/check_floorplan.py
	mkdir -p $(dir $@)
	$(ENGINE_CHECK_FLOORPLAN) $< $(if $(filter 3_5_%,$*),--legal) > $@.partial || (cat $@.partial; exit 1)
	mv $@.partial $@

# the last netlist of the CI run against the RTL, scan held off
$(ENGINE_BUILD)/checks/equivalence.ok: $(ENGINE_RESULTS)/3_3_place_gp.def
	$(call equivalence,$(realpath $(ENGINE_BUILD))/equivalence,$(ENGINE_RESULTS)/3_3_place_gp.v,dpi_engine,$(ENGINE_RTL),\
	  $(filter-out $(ASAP7)/lib/NLDM/fakeram%,$(ENGINE_SLOW_LIBS)) $(foreach sram,$(ENGINE_SRAMS),$(ASAP7)/lib/NLDM/$(sram).lib),\
	  clk ring_clk,scan_out,$(ENGINE_SYNTH)/stages,rst_n ring_rst_n)
	touch $@

ENGINE_SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# the early sign-off run on the placed design, or with EARLY_STEP=3_3_place_gp on the one that CI placed
EARLY_STEP ?= 3_5_place_dp

$(ENGINE_BUILD)/early_$(EARLY_STEP)/report.json: $(ENGINE_RESULTS)/$(EARLY_STEP).def $(ENGINE_SDC) $(PROJECT)/constraints/dpi_engine.shift.sdc $(PROJECT)/signoff/dpi_engine.toml
	cd $(PROJECT) && signoff run signoff/dpi_engine.toml --early $< --out $(dir $@)

.PHONY: engine-ci engine-equivalence engine-check engine-early
engine-ci: $(foreach mode,$(ENGINE_MODES),$(ENGINE_BUILD)/checks/flow_$(mode).ok) $(ENGINE_BUILD)/checks/floorplan_3_3_place_gp.txt
engine-equivalence: $(ENGINE_BUILD)/checks/equivalence.ok
engine-check: $(ENGINE_BUILD)/checks/floorplan_3_5_place_dp.txt
engine-early: $(ENGINE_BUILD)/early_$(EARLY_STEP)/report.json
