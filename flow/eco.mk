# The ECO revision: the frozen sources with the patches in eco/ applied to a
# copy, which the ECO's synthesis, testbench and sign-off read.
ECO_PATCHES := $(sort $(wildcard $(PROJECT)/eco/*.patch))
ECO_SOURCES := $(BUILD)/eco/src
ECO_STAMP := $(ECO_SOURCES)/.applied

$(ECO_STAMP): $(ECO_PATCHES) $(shell find $(PROJECT)/rtl $(PROJECT)/tb -type f)
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r $(PROJECT)/rtl $(PROJECT)/tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_STAMP)

# the patched engine, synthesized as the base one is: the reference for
# equivalence and for the names of the ECO's registers
ECO_ENGINE_SYNTH := $(BUILD)/dpi_engine_eco/synth
ECO_ENGINE_RTL = $(addprefix $(ECO_SOURCES)/,$(patsubst rtl/%,rtl/%,$(filter rtl/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PROJECT)/designs/dpi_engine.json"))["files"]))'))))

$(ECO_ENGINE_SYNTH)/synth.v: $(ECO_STAMP) $(ENGINE_SDC) $(PROJECT)/tools/synth.tcl
	$(call synthesize,$(ECO_ENGINE_SYNTH),DESIGN_NAME=dpi_engine VERILOG_FILES="$(ECO_ENGINE_RTL)" SDC_FILE=$(ENGINE_SDC) \
	  MACROS="$(ENGINE_SRAMS)" PLATFORM_DIR=$(ASAP7) NUM_CORES=$(THREADS) $(if $(MATCHERS),MATCHERS=$(MATCHERS)))

.PHONY: eco-engine-synth
eco-engine-synth: $(ECO_ENGINE_SYNTH)/synth.v

# The engine's ECO, a script on its routed database, as a flow variant of
# its own. The final report and the GDS then run as for the base layout.
ECO_ENGINE_RESULTS := $(ENGINE_BUILD)/results/asap7/dpi_engine/eco
ECO_ENGINE_STEP = $(ENGINE_LAYOUT_STEP) FLOW_VARIANT=eco

$(ECO_ENGINE_RESULTS)/6_0_base.odb: $(ENGINE_RESULTS)/6_final.odb
	mkdir -p $(ECO_ENGINE_RESULTS)
	cp $(ENGINE_RESULTS)/6_final.sdc $(ECO_ENGINE_RESULTS)/6_0_base.sdc
	cp $< $@

$(ECO_ENGINE_RESULTS)/6_1_fill.odb: $(ECO_ENGINE_RESULTS)/6_0_base.odb $(ENGINE_FLOW)/eco_rule_once.tcl
	$(ECO_ENGINE_STEP) run RUN_SCRIPT=$(ENGINE_FLOW)/eco_rule_once.tcl RUN_LOG_NAME_STEM=6_1_eco ECO_BASE_SPEF_DIR=$(ENGINE_RESULTS)

$(ECO_ENGINE_RESULTS)/6_final.odb $(ECO_ENGINE_RESULTS)/6_final.def $(ECO_ENGINE_RESULTS)/6_final.v &: $(ECO_ENGINE_RESULTS)/6_1_fill.odb \
  $(PROJECT)/flow/common/final_parasitics.tcl
	cp $(ECO_ENGINE_RESULTS)/6_1_fill.sdc $(ECO_ENGINE_RESULTS)/6_final.sdc
	$(ECO_ENGINE_STEP) do-6_report

$(ECO_ENGINE_RESULTS)/6_final.gds: $(ECO_ENGINE_RESULTS)/6_final.def
	$(ECO_ENGINE_STEP) do-gds

.PHONY: eco-engine-route
eco-engine-route: $(ECO_ENGINE_RESULTS)/6_final.gds

# The cluster's ECO revision: its own layout stays as it is, since the
# engine keeps its pins, and takes the ECO engine's views and layout. Each
# view is written in a session of its own, as for the base engine.
ECO_CLUSTER_VIEWS := $(CLUSTER_BUILD)/engine_views_eco
ECO_CLUSTER_RESULTS := $(CLUSTER_BUILD)/results/asap7/dpi_cluster/eco
ECO_CLUSTER_STEP = $(CLUSTER_STEP) FLOW_VARIANT=eco ENGINE_VIEWS=$(ECO_CLUSTER_VIEWS)

$(ECO_CLUSTER_VIEWS)/dpi_engine_%.lib $(ECO_CLUSTER_VIEWS)/dpi_engine_%.latency: $(ECO_ENGINE_RESULTS)/6_final.odb \
  $(CLUSTER_VIEWS)/dpi_engine.sdc $(CLUSTER_FLOW)/engine_views.tcl
	mkdir -p $(@D)
	$(ECO_CLUSTER_STEP) run RUN_SCRIPT=$(CLUSTER_FLOW)/engine_views.tcl RUN_LOG_NAME_STEM=engine_view_$* \
	  ENGINE_DB=$< VIEW_SDC=$(CLUSTER_VIEWS)/dpi_engine.sdc VIEW_CORNER=$* VIEW_LIB=$(ECO_CLUSTER_VIEWS)/dpi_engine_$*.lib \
	  VIEW_LIBS="$(CLUSTER_CORNER_LIBS_$*) $(ENGINE_SRAM_LIBS)"

# the engine's abstract must not change, or the cluster's layout would have to
$(ECO_CLUSTER_VIEWS)/dpi_engine.lef: $(ECO_ENGINE_RESULTS)/6_final.odb $(CLUSTER_FLOW)/engine_views.tcl $(CLUSTER_VIEWS)/dpi_engine.lef
	mkdir -p $(@D)
	$(ECO_CLUSTER_STEP) run RUN_SCRIPT=$(CLUSTER_FLOW)/engine_views.tcl RUN_LOG_NAME_STEM=engine_view_lef ENGINE_DB=$< VIEW_LEF=$@.partial
	diff -I '^#' $(CLUSTER_VIEWS)/dpi_engine.lef $@.partial > $@.diff || (head -20 $@.diff; echo "eco: the engine's LEF changed"; exit 1)
	mv $@.partial $@

ECO_CLUSTER_ENGINE_VIEWS := $(ECO_CLUSTER_VIEWS)/dpi_engine.lef \
  $(foreach corner,slow typical fast,$(ECO_CLUSTER_VIEWS)/dpi_engine_$(corner).lib $(ECO_CLUSTER_VIEWS)/dpi_engine_$(corner).latency)

# the cluster's routed database, netlist and parasitics, as they are
ECO_CLUSTER_COPIED := 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.slow.spef 6_final.fast.spef

$(addprefix $(ECO_CLUSTER_RESULTS)/,$(ECO_CLUSTER_COPIED)) &: $(addprefix $(CLUSTER_RESULTS)/,$(ECO_CLUSTER_COPIED)) $(ECO_CLUSTER_ENGINE_VIEWS)
	mkdir -p $(ECO_CLUSTER_RESULTS)
	for file in $(ECO_CLUSTER_COPIED); do cp $(CLUSTER_RESULTS)/$$file $(ECO_CLUSTER_RESULTS)/$$file || exit 1; done

$(CLUSTER_BUILD)/engine_merge_eco.gds: $(ECO_ENGINE_RESULTS)/6_final.gds $(CLUSTER_FLOW)/engine_gds.py
	$(PYTHON) $(CLUSTER_FLOW)/engine_gds.py $< $@ --libraries $(CLUSTER_CELL_GDS)

$(ECO_CLUSTER_RESULTS)/6_final.gds: $(ECO_CLUSTER_RESULTS)/6_final.def $(CLUSTER_BUILD)/engine_merge_eco.gds
	$(ECO_CLUSTER_STEP) do-gds ENGINE_GDS=$(CLUSTER_BUILD)/engine_merge_eco.gds

$(CLUSTER_BUILD)/gds_check_eco.txt: $(ECO_CLUSTER_RESULTS)/6_final.gds $(CLUSTER_FLOW)/check_gds.py $(CLUSTER_PLAN)/floorplan.tcl
	$(PYTHON) $(CLUSTER_FLOW)/check_gds.py $< --floorplan $(CLUSTER_PLAN)/floorplan.tcl --libraries $(CLUSTER_CELL_GDS) > $@.partial || (cat $@.partial; exit 1)
	mv $@.partial $@

.PHONY: eco-cluster eco
eco-cluster: $(ECO_CLUSTER_RESULTS)/6_final.gds $(CLUSTER_BUILD)/gds_check_eco.txt
eco: eco-engine-route eco-cluster

# sign-off of the ECO revision, after the base levels
$(ECO_SOURCES)/rtl/%.sv $(ECO_SOURCES)/tb/%.sv: $(ECO_STAMP) ;

SIGNOFF_LEVELS += dpi_engine_eco dpi_cluster_eco
signoff-layouts: eco eco-engine-synth eco-sources $(ECO_CLUSTER_RESULTS)/6_final.slow.spef

$(BUILD)/signoff/dpi_engine_eco/verdict.txt: $(addprefix $(ECO_ENGINE_RESULTS)/6_final.,gds def) $(ECO_ENGINE_SYNTH)/synth.v \
  $(ECO_STAMP) $(PROJECT)/signoff/dpi_engine_eco.toml
	$(call signoff_level,dpi_engine_eco,$(SIGNOFF_CORES))

$(BUILD)/signoff/dpi_cluster_eco/verdict.txt: $(addprefix $(ECO_CLUSTER_RESULTS)/6_final.,gds def) $(ECO_CLUSTER_ENGINE_VIEWS) \
  $(ECO_STAMP) $(PROJECT)/signoff/dpi_cluster_eco.toml | $(BUILD)/signoff/dpi_engine_eco/verdict.txt
	$(call signoff_level,dpi_cluster_eco,$(SIGNOFF_CLUSTER_CORES),cluster,$(patsubst $(PROJECT)/%,%,$(BUILD))/signoff/dpi_engine_eco/report.json)

# hand-off views of the ECO revision; the cluster's abstract is the base one
ECO_CLUSTER_HANDOFF_VIEWS := $(CLUSTER_BUILD)/cluster_views_eco

$(ECO_CLUSTER_HANDOFF_VIEWS)/dpi_cluster_%.lib: $(ECO_CLUSTER_RESULTS)/6_final.odb $(CLUSTER_HANDOFF_VIEWS)/dpi_cluster.sdc \
  $(CLUSTER_FLOW)/engine_views.tcl $(ECO_CLUSTER_VIEWS)/dpi_engine_%.lib
	mkdir -p $(@D)
	$(ECO_CLUSTER_STEP) run RUN_SCRIPT=$(CLUSTER_FLOW)/engine_views.tcl RUN_LOG_NAME_STEM=cluster_view_$* \
	  ENGINE_DB=$< VIEW_NAME=dpi_cluster VIEW_SDC=$(CLUSTER_HANDOFF_VIEWS)/dpi_cluster.sdc VIEW_CORNER=$* VIEW_LIB=$@ \
	  VIEW_LIBS="$(CLUSTER_CORNER_LIBS_$*) $(CHECK_SRAM_LIBS) $(ECO_CLUSTER_VIEWS)/dpi_engine_$*.lib"

$(ECO_CLUSTER_HANDOFF_VIEWS)/dpi_cluster.lef: $(CLUSTER_HANDOFF_VIEWS)/dpi_cluster.lef
	mkdir -p $(@D)
	cp $< $@

$(eval $(call handoff_files,dpi_engine_eco,$(ECO_ENGINE_RESULTS),$(ECO_CLUSTER_VIEWS),dpi_engine))
$(eval $(call handoff_files,dpi_cluster_eco,$(ECO_CLUSTER_RESULTS),$(ECO_CLUSTER_HANDOFF_VIEWS),dpi_cluster,$(ECO_CLUSTER_VIEWS)))

$(HANDOFF)/dpi_cluster_eco/lef_bands.txt: $(HANDOFF)/dpi_cluster_eco/dpi_cluster_eco.lef $(PROJECT)/scripts/lef_bands.py $(CLUSTER_PLAN)/floorplan.tcl
	$(lef_bands)

HANDOFF_FILES += $(HANDOFF)/dpi_cluster_eco/lef_bands.txt

handoff: $(HANDOFF_FILES)
