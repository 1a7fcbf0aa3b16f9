CLUSTER_BUILD := $(BUILD)/dpi_cluster
CLUSTER_SYNTH := $(CLUSTER_BUILD)/synth
CLUSTER_PLAN := $(CLUSTER_BUILD)/floorplan
CLUSTER_VIEWS := $(CLUSTER_BUILD)/engine_views
CLUSTER_RESULTS := $(CLUSTER_BUILD)/results/asap7/dpi_cluster/base
CLUSTER_FLOW := $(PROJECT)/flow/dpi_cluster
CLUSTER_SDC := $(PROJECT)/constraints/dpi_cluster.func.sdc
CLUSTER_SRAMS := fakeram7_256x32 fakeram7_256x256
CLUSTER_THREADS := 4
ASAP7 ?= $(FLOW_HOME)/platforms/asap7

# the cluster's own RTL; the engine is a hardened block, read as its views
CLUSTER_RTL := $(addprefix $(PROJECT)/,$(filter-out rtl/engine/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PROJECT)/designs/dpi_cluster.json"))["files"]))')))

# engine views, written from the engine's routed database
CLUSTER_ENGINE_DB ?= $(BUILD)/dpi_engine/results/asap7/dpi_engine/base/6_final.odb
CLUSTER_ENGINE_GDS ?= $(dir $(CLUSTER_ENGINE_DB))6_final.gds
CLUSTER_ENGINE_SDC := $(PROJECT)/constraints/dpi_engine.func.sdc
CLUSTER_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)))
CLUSTER_CORNER_LIBS_slow := $(call CLUSTER_CELL_LIBS,SS)
CLUSTER_CORNER_LIBS_typical := $(call CLUSTER_CELL_LIBS,TT)
CLUSTER_CORNER_LIBS_fast := $(call CLUSTER_CELL_LIBS,FF)
ENGINE_SRAM_LIBS := $(ASAP7)/lib/NLDM/fakeram7_256x32.lib $(ASAP7)/lib/NLDM/fakeram7_64x256.lib

# write_timing_model would count the slow library's driver into every arc
$(CLUSTER_VIEWS)/dpi_engine.sdc: $(CLUSTER_ENGINE_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(CLUSTER_VIEWS)/dpi_engine_%.lib $(CLUSTER_VIEWS)/dpi_engine_%.latency: $(CLUSTER_ENGINE_DB) $(CLUSTER_VIEWS)/dpi_engine.sdc $(CLUSTER_FLOW)/engine_views.tcl
	$(CLUSTER_STEP) run RUN_SCRIPT=$(CLUSTER_FLOW)/engine_views.tcl RUN_LOG_NAME_STEM=engine_view_$* \
	  ENGINE_DB=$(CLUSTER_ENGINE_DB) VIEW_SDC=$(CLUSTER_VIEWS)/dpi_engine.sdc VIEW_CORNER=$* VIEW_LIB=$@ \
	  VIEW_LIBS="$(CLUSTER_CORNER_LIBS_$*) $(ENGINE_SRAM_LIBS)"

$(CLUSTER_VIEWS)/dpi_engine.lef: $(CLUSTER_ENGINE_DB) $(CLUSTER_FLOW)/engine_views.tcl
	mkdir -p $(@D)
	$(CLUSTER_STEP) run RUN_SCRIPT=$(CLUSTER_FLOW)/engine_views.tcl RUN_LOG_NAME_STEM=engine_view_lef \
	  ENGINE_DB=$(CLUSTER_ENGINE_DB) VIEW_LEF=$@

CLUSTER_ENGINE_VIEWS := $(CLUSTER_VIEWS)/dpi_engine.lef \
  $(foreach corner,slow typical fast,$(CLUSTER_VIEWS)/dpi_engine_$(corner).lib $(CLUSTER_VIEWS)/dpi_engine_$(corner).latency)

# synthesis with the engine as a macro
$(CLUSTER_SYNTH)/synth.v: $(CLUSTER_RTL) $(CLUSTER_SDC) $(PROJECT)/tools/synth.tcl $(CLUSTER_ENGINE_VIEWS)
	$(call synthesize,$(CLUSTER_SYNTH),DESIGN_NAME=dpi_cluster VERILOG_FILES="$(CLUSTER_RTL)" SDC_FILE=$(CLUSTER_SDC) \
	  MACROS="$(CLUSTER_SRAMS)" BLOCK_LIBS=$(CLUSTER_VIEWS)/dpi_engine_slow.lib BLOCK_LEFS=$(CLUSTER_VIEWS)/dpi_engine.lef \
	  PLATFORM_DIR=$(ASAP7) NUM_CORES=$(CLUSTER_THREADS))

# outline, macro places, pin spans, M7 bands and straps, from the engine's size
$(CLUSTER_PLAN)/floorplan.tcl $(CLUSTER_PLAN)/floorplan.mk: $(CLUSTER_VIEWS)/dpi_engine.lef $(CLUSTER_FLOW)/floorplan.py
	$(PYTHON) $(CLUSTER_FLOW)/floorplan.py --engine-lef $< --out $(CLUSTER_PLAN) \
	  --sram-lef $(foreach sram,$(CLUSTER_SRAMS),$(ASAP7)/lef/$(sram).lef)

# The stock flow runs one step at a time, and each step lists the project's
# own files that it reads, so that a change there restarts the flow from it.
CLUSTER_STEP = $(MAKE) --no-print-directory -C $(CLUSTER_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CLUSTER_FLOW)/config.mk WORK_HOME=$(CLUSTER_BUILD) PROJECT=$(PROJECT) CLUSTER_BUILD=$(CLUSTER_BUILD) \
  NUM_CORES=$(CLUSTER_THREADS) $(FLOW_TOOL) DONT_USE_CELLS="$(CLUSTER_DONT_USE)"

# DFFHQx4 has no scan twin; scan flops and clock gates come from the netlist only
CLUSTER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

CLUSTER_CONFIG := $(CLUSTER_FLOW)/config.mk $(CLUSTER_PLAN)/floorplan.mk $(CLUSTER_ENGINE_VIEWS)

$(CLUSTER_RESULTS)/1_synth.odb: $(CLUSTER_SYNTH)/synth.v $(CLUSTER_SDC) $(CLUSTER_CONFIG)
	mkdir -p $(CLUSTER_RESULTS)
	cp $(CLUSTER_SYNTH)/synth.v $(CLUSTER_RESULTS)/1_2_yosys.v
	cp $(CLUSTER_SDC) $(CLUSTER_RESULTS)/1_2_yosys.sdc
	$(CLUSTER_STEP) do-1_synth

$(CLUSTER_RESULTS)/2_1_floorplan.odb: $(CLUSTER_RESULTS)/1_synth.odb $(CLUSTER_FLOW)/pins.tcl $(PROJECT)/flow/common/scan_swap.tcl
	$(CLUSTER_STEP) do-2_1_floorplan

$(CLUSTER_RESULTS)/2_2_floorplan_macro.odb: $(CLUSTER_RESULTS)/2_1_floorplan.odb $(CLUSTER_FLOW)/macros.tcl $(CLUSTER_PLAN)/floorplan.tcl
	$(CLUSTER_STEP) do-2_2_floorplan_macro

$(CLUSTER_RESULTS)/2_3_floorplan_tapcell.odb: $(CLUSTER_RESULTS)/2_2_floorplan_macro.odb $(CLUSTER_FLOW)/tapcell.tcl
	$(CLUSTER_STEP) do-2_3_floorplan_tapcell

$(CLUSTER_RESULTS)/2_4_floorplan_pdn.odb: $(CLUSTER_RESULTS)/2_3_floorplan_tapcell.odb $(CLUSTER_FLOW)/pdn.tcl
	$(CLUSTER_STEP) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(CLUSTER_RESULTS)/3_1_place_gp_skip_io.odb: $(CLUSTER_RESULTS)/2_4_floorplan_pdn.odb $(CLUSTER_FLOW)/place_settings.tcl
	$(CLUSTER_STEP) do-3_1_place_gp_skip_io

$(CLUSTER_RESULTS)/3_2_place_iop.odb: $(CLUSTER_RESULTS)/3_1_place_gp_skip_io.odb
	$(CLUSTER_STEP) do-3_2_place_iop

$(CLUSTER_RESULTS)/3_3_place_gp.odb: $(CLUSTER_RESULTS)/3_2_place_iop.odb $(PROJECT)/flow/common/scan_stitch.tcl
	$(CLUSTER_STEP) do-3_3_place_gp

$(CLUSTER_RESULTS)/3_4_place_resized.odb: $(CLUSTER_RESULTS)/3_3_place_gp.odb
	$(CLUSTER_STEP) do-3_4_place_resized

$(CLUSTER_RESULTS)/3_5_place_dp.odb: $(CLUSTER_RESULTS)/3_4_place_resized.odb
	$(CLUSTER_STEP) do-3_5_place_dp do-3_place do-3_place.sdc

# The flow's placement repairs only slew and load. The dispatch, hit and context
# buses cross the die in one cycle, so their repeaters are sized for timing here.
$(CLUSTER_RESULTS)/3_6_place_repair_timing.odb: $(CLUSTER_RESULTS)/3_5_place_dp.odb $(CLUSTER_FLOW)/place_repair.tcl $(CLUSTER_FLOW)/clock_boundary.tcl
	$(CLUSTER_STEP) run RUN_SCRIPT=$(CLUSTER_FLOW)/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing

# Clock tree. The stock step reads 3_place, so it gets the repaired placement
# under that name. The hooks ask the tree for the skew planned at the engines
# and SRAMs, and repair timing behind it.
CLUSTER_CTS_HOOKS := $(addprefix $(CLUSTER_FLOW)/,cts_pre.tcl cts_post.tcl clock_boundary.tcl)

$(CLUSTER_RESULTS)/4_1_cts.odb: $(CLUSTER_RESULTS)/3_6_place_repair_timing.odb $(CLUSTER_CTS_HOOKS) $(CLUSTER_SDC)
	cp $< $(CLUSTER_RESULTS)/3_place.odb
	$(CLUSTER_STEP) do-4_1_cts do-4_cts

# global route with timing repair, then detailed route and antenna repair
$(CLUSTER_RESULTS)/5_1_grt.odb: $(CLUSTER_RESULTS)/4_1_cts.odb $(CLUSTER_FLOW)/route_pre.tcl
	$(CLUSTER_STEP) do-5_1_grt

$(CLUSTER_RESULTS)/5_2_route.odb: $(CLUSTER_RESULTS)/5_1_grt.odb
	$(CLUSTER_STEP) do-5_2_route

# Filler, then the last repairs on the routed database timed on its extracted
# wires, then the stock final report with a SPEF for each corner. The same
# stages close the engine.
$(CLUSTER_RESULTS)/5_3_fillcell.odb: $(CLUSTER_RESULTS)/5_2_route.odb
	$(CLUSTER_STEP) do-5_3_fillcell do-5_route do-5_route.sdc

$(CLUSTER_RESULTS)/6_1_fill.odb: $(CLUSTER_RESULTS)/5_3_fillcell.odb $(PROJECT)/flow/common/routed_repair.tcl
	$(CLUSTER_STEP) do-6_1_fill do-6_1_fill.sdc

$(CLUSTER_RESULTS)/6_final.odb $(CLUSTER_RESULTS)/6_final.def $(CLUSTER_RESULTS)/6_final.v &: $(CLUSTER_RESULTS)/6_1_fill.odb \
  $(PROJECT)/flow/common/final_parasitics.tcl
	$(CLUSTER_STEP) do-6_final.sdc do-6_report

# The kit has no layout of its SRAMs, so they stay empty cells in the merge,
# as they are inside the engine's own layout.
# the engine's layout with the library cells left to the libraries' own
CLUSTER_CELL_GDS := $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(CLUSTER_BUILD)/engine_merge.gds: $(CLUSTER_ENGINE_GDS) $(CLUSTER_FLOW)/engine_gds.py
	$(PYTHON) $(CLUSTER_FLOW)/engine_gds.py $< $@ --libraries $(CLUSTER_CELL_GDS)

$(CLUSTER_RESULTS)/6_final.gds: $(CLUSTER_RESULTS)/6_final.def $(CLUSTER_BUILD)/engine_merge.gds
	$(CLUSTER_STEP) do-gds ENGINE_GDS=$(CLUSTER_BUILD)/engine_merge.gds

# the merged layout holds the engines' layouts four times, and no metal in the M7 bands
$(CLUSTER_BUILD)/gds_check.txt: $(CLUSTER_RESULTS)/6_final.gds $(CLUSTER_FLOW)/check_gds.py $(CLUSTER_PLAN)/floorplan.tcl
	$(PYTHON) $(CLUSTER_FLOW)/check_gds.py $< --floorplan $(CLUSTER_PLAN)/floorplan.tcl --libraries $(CLUSTER_CELL_GDS) > $@.partial || (cat $@.partial; exit 1)
	mv $@.partial $@

# a DEF and a netlist beside each saved step, for the tools that can't read the router's database
$(CLUSTER_RESULTS)/%.def: $(CLUSTER_RESULTS)/%.odb $(PROJECT)/flow/common/write_views.tcl
	$(CLUSTER_STEP) run RUN_SCRIPT=$(PROJECT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$* VIEW_STEP=$*

CLUSTER_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_1_place_gp_skip_io \
  3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_6_place_repair_timing
CLUSTER_PLACED := 3_6_place_repair_timing

# placed timing at the slow corner, in func mode
$(CLUSTER_BUILD)/place_timing.txt: $(CLUSTER_RESULTS)/$(CLUSTER_PLACED).odb $(CLUSTER_FLOW)/report_timing.tcl $(CLUSTER_SDC)
	$(CLUSTER_STEP) run RUN_SCRIPT=$(CLUSTER_FLOW)/report_timing.tcl RUN_LOG_NAME_STEM=place_timing \
	  VIEW_STEP=$(CLUSTER_PLACED) TIMING_REPORT=$@

# timing of any saved step, in either mode: make .../timing_5_2_route_func.txt
$(CLUSTER_BUILD)/timing_%.txt: $(CLUSTER_FLOW)/report_timing.tcl $(CLUSTER_FLOW)/clock_boundary.tcl $(CLUSTER_SDC)
	$(CLUSTER_STEP) run RUN_SCRIPT=$(CLUSTER_FLOW)/report_timing.tcl RUN_LOG_NAME_STEM=timing_$* \
	  VIEW_STEP=$(subst _$(lastword $(subst _, ,$*)),,$*) TIMING_MODE=$(lastword $(subst _, ,$*)) TIMING_REPORT=$@

# placement picture, drawn from the DEF
$(CLUSTER_BUILD)/place.png: $(CLUSTER_RESULTS)/$(CLUSTER_PLACED).def $(PROJECT)/flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach sram,$(CLUSTER_SRAMS),$(ASAP7)/lef/$(sram).lef) $(CLUSTER_VIEWS)/dpi_engine.lef" \
	  openroad -no_init -gui -exit $(PROJECT)/flow/common/picture.tcl > $(CLUSTER_BUILD)/picture.log 2>&1

# sign-off's slack and electrical checks on one routed step: make .../signoff_6_final/report.json
$(CLUSTER_BUILD)/signoff_%/report.json: $(CLUSTER_RESULTS)/%.def $(PROJECT)/signoff/dpi_cluster.toml $(CLUSTER_SDC) \
  $(PROJECT)/constraints/dpi_cluster.shift.sdc
	cd $(PROJECT) && signoff run signoff/dpi_cluster.toml --only slack,electrical -D step=$* --out $(dir $@)

# early sign-off on the placed DEF
$(CLUSTER_BUILD)/early/report.json: $(CLUSTER_RESULTS)/$(CLUSTER_PLACED).def $(PROJECT)/signoff/dpi_cluster.toml $(CLUSTER_SDC)
	cd $(PROJECT) && signoff run signoff/dpi_cluster.toml --early $< --out $(CLUSTER_BUILD)/early

# early sign-off on the synthesized netlist, for CI, which places only the engine
$(CLUSTER_BUILD)/early_synth/report.json: $(CLUSTER_SYNTH)/synth.v $(PROJECT)/signoff/dpi_cluster.toml $(CLUSTER_SDC)
	cd $(PROJECT) && signoff run signoff/dpi_cluster.toml --early $< --out $(CLUSTER_BUILD)/early_synth

# routed picture for the README, wires shown, in few colours to stay small
$(BUILD)/dpi_cluster_route.png: $(CLUSTER_RESULTS)/6_final.def $(PROJECT)/flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(CLUSTER_BUILD)/route_full.png PICTURE_NETS=1 \
	  PICTURE_LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach sram,$(CLUSTER_SRAMS),$(ASAP7)/lef/$(sram).lef) $(CLUSTER_VIEWS)/dpi_engine.lef" \
	  openroad -no_init -gui -exit $(PROJECT)/flow/common/picture.tcl > $(CLUSTER_BUILD)/picture_route.log 2>&1
	convert $(CLUSTER_BUILD)/route_full.png -colors 32 $@

CLUSTER_ROUTED := 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill

.PHONY: cluster-cts cluster-grt cluster-route cluster-route-picture
cluster-cts: $(CLUSTER_RESULTS)/4_1_cts.def
cluster-grt: $(CLUSTER_RESULTS)/5_1_grt.def
cluster-route: $(addprefix $(CLUSTER_RESULTS)/,$(addsuffix .def,$(CLUSTER_ROUTED)) 6_final.def 6_final.gds) $(CLUSTER_BUILD)/gds_check.txt
cluster-route-picture: $(BUILD)/dpi_cluster_route.png

.PHONY: cluster-views cluster-synth cluster-floorplan cluster-place cluster-picture cluster-early cluster-early-synth cluster-restart
cluster-views: $(CLUSTER_ENGINE_VIEWS)
cluster-synth: $(CLUSTER_SYNTH)/synth.v
cluster-floorplan: $(CLUSTER_RESULTS)/2_4_floorplan_pdn.def
cluster-place: $(addprefix $(CLUSTER_RESULTS)/,$(addsuffix .def,$(CLUSTER_STAGES))) $(CLUSTER_BUILD)/place_timing.txt
cluster-picture: $(CLUSTER_BUILD)/place.png
cluster-early: $(CLUSTER_BUILD)/early/report.json
cluster-early-synth: $(CLUSTER_BUILD)/early_synth/report.json

# make cluster-restart FROM=3_3_place_gp reruns that step and every later one,
# through placement or, with GOAL=cluster-route, through the GDS
cluster-restart:
	rm -f $(CLUSTER_RESULTS)/$(FROM).odb
	$(MAKE) $(or $(GOAL),cluster-place)
