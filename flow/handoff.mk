# Hand-off views of each level for chip integration, under build/handoff/LEVEL:
# GDS, LEF, Liberty for the slow, typical and fast corners, the netlist, the
# SPEF and the SDC of each mode. The engine's LEF and Liberty are the views that
# the cluster's own flow is built on. The cluster's LEF keeps the exact shapes as
# obstructions, so that the M7 bands stay open for the chip's buses. The kit's
# extraction rules hold one process corner, so one SPEF serves every corner.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
CLUSTER_HANDOFF_VIEWS := $(CLUSTER_BUILD)/cluster_views

$(CLUSTER_HANDOFF_VIEWS)/dpi_cluster.sdc: $(CLUSTER_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(CLUSTER_HANDOFF_VIEWS)/dpi_cluster_%.lib: $(CLUSTER_RESULTS)/6_final.odb $(CLUSTER_HANDOFF_VIEWS)/dpi_cluster.sdc \
  $(CLUSTER_FLOW)/engine_views.tcl $(CLUSTER_VIEWS)/dpi_engine_%.lib
	$(CLUSTER_STEP) run RUN_SCRIPT=$(CLUSTER_FLOW)/engine_views.tcl RUN_LOG_NAME_STEM=cluster_view_$* \
	  ENGINE_DB=$(CLUSTER_RESULTS)/6_final.odb VIEW_NAME=dpi_cluster VIEW_SDC=$(CLUSTER_HANDOFF_VIEWS)/dpi_cluster.sdc \
	  VIEW_CORNER=$* VIEW_LIB=$@ \
	  VIEW_LIBS="$(CLUSTER_CORNER_LIBS_$*) $(CHECK_SRAM_LIBS) $(CLUSTER_VIEWS)/dpi_engine_$*.lib"

$(CLUSTER_HANDOFF_VIEWS)/dpi_cluster.lef: $(CLUSTER_RESULTS)/6_final.odb $(CLUSTER_FLOW)/engine_views.tcl
	mkdir -p $(@D)
	$(CLUSTER_STEP) run RUN_SCRIPT=$(CLUSTER_FLOW)/engine_views.tcl RUN_LOG_NAME_STEM=cluster_view_lef \
	  ENGINE_DB=$(CLUSTER_RESULTS)/6_final.odb VIEW_NAME=dpi_cluster VIEW_LEF_EXACT=1 VIEW_LEF=$@

# $(1) level, $(2) results folder, $(3) folder of its LEF and Liberty, $(4) the
# design that the views and constraints are named after
define handoff_files
$(HANDOFF)/$(1)/$(1).gds: $(2)/6_final.gds
$(HANDOFF)/$(1)/$(1).v: $(2)/6_final.v
$(HANDOFF)/$(1)/$(1).spef: $(2)/6_final.slow.spef
$(HANDOFF)/$(1)/$(1).lef: $(3)/$(4).lef
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib: $(3)/$(4)_$(corner).lib
)
$(foreach mode,func shift,$(HANDOFF)/$(1)/$(1).$(mode).sdc: $(PROJECT)/constraints/$(4).$(mode).sdc
)
HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .spef .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) .func.sdc .shift.sdc)
endef

$(eval $(call handoff_files,dpi_engine,$(ENGINE_RESULTS),$(CLUSTER_VIEWS),dpi_engine))
$(eval $(call handoff_files,dpi_cluster,$(CLUSTER_RESULTS),$(CLUSTER_HANDOFF_VIEWS),dpi_cluster))

$(HANDOFF)/%:
	mkdir -p $(@D)
	cp $< $@

# the cluster's LEF leaves its M7 bands open, or the hand-off stops
$(HANDOFF)/dpi_cluster/lef_bands.txt: $(HANDOFF)/dpi_cluster/dpi_cluster.lef $(PROJECT)/scripts/lef_bands.py $(CLUSTER_PLAN)/floorplan.tcl
	$(PYTHON) $(PROJECT)/scripts/lef_bands.py $< --plan $(CLUSTER_PLAN)/floorplan.tcl > $@.partial || (cat $@.partial; exit 1)
	mv $@.partial $@

.PHONY: handoff
handoff: $(HANDOFF_FILES) $(HANDOFF)/dpi_cluster/lef_bands.txt
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"
