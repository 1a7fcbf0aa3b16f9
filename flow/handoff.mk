# The engine's LEF and Liberty are the views that the cluster's own flow is
# built on. The cluster's LEF keeps the exact shapes as obstructions, so that
# the M7 bands stay open for the chip's buses. The kit's extraction rules hold
# one process corner, so the slow and fast SPEF have the same content, and both
# go out under their corner's name.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_SPEF_CORNERS := slow fast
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
# design that the views and constraints are named after, $(5) folder of the
# engine's views that a cluster links to
define handoff_files
$(HANDOFF)/$(1)/$(1).odb: $(2)/6_final.odb
$(HANDOFF)/$(1)/$(1).def: $(2)/6_final.def
$(HANDOFF)/$(1)/$(1).gds: $(2)/6_final.gds
$(HANDOFF)/$(1)/$(1).v: $(2)/6_final.v
$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef: $(2)/6_final.$(corner).spef
)
$(HANDOFF)/$(1)/$(1).lef: $(3)/$(4).lef
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib: $(3)/$(4)_$(corner).lib
)
$(foreach mode,func shift,$(HANDOFF)/$(1)/$(1).$(mode).sdc: $(PROJECT)/constraints/$(4).$(mode).sdc
$(HANDOFF)/$(1)/$(1).$(mode).resolved.sdc: $(2)/6_final.v $(PROJECT)/constraints/$(4).$(mode).sdc $(PROJECT)/flow/common/resolved_sdc.tcl \
  $(if $(5),$(5)/dpi_engine_slow.lib)
	mkdir -p $$(@D) $(BUILD)/handoff_logs
	env SDC_LIBS="$(CLUSTER_CORNER_LIBS_slow) $(CHECK_SRAM_LIBS) $$(filter %.lib,$$^)" SDC_NETLIST=$(2)/6_final.v SDC_TOP=$(4) \
	  SDC_IN=$(PROJECT)/constraints/$(4).$(mode).sdc SDC_OUT=$$@ \
	  $(ROUTER) -no_splash -exit $(PROJECT)/flow/common/resolved_sdc.tcl > $(BUILD)/handoff_logs/$(1).$(mode).log 2>&1 || (tail -20 $(BUILD)/handoff_logs/$(1).$(mode).log; exit 1)
)
HANDOFF_LEVELS += $(1)
HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/$(1),.odb .def .gds .v $(foreach corner,$(HANDOFF_SPEF_CORNERS),_$(corner).spef) .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) .func.sdc .shift.sdc .func.resolved.sdc .shift.resolved.sdc)
endef

$(eval $(call handoff_files,dpi_engine,$(ENGINE_RESULTS),$(CLUSTER_VIEWS),dpi_engine))
$(eval $(call handoff_files,dpi_cluster,$(CLUSTER_RESULTS),$(CLUSTER_HANDOFF_VIEWS),dpi_cluster,$(CLUSTER_VIEWS)))

$(HANDOFF)/%:
	mkdir -p $(@D)
	cp $< $@

# the cluster's LEF leaves its M7 bands open, or the hand-off stops
define lef_bands
	$(PYTHON) $(PROJECT)/scripts/lef_bands.py $< --plan $(CLUSTER_PLAN)/floorplan.tcl > $@.partial || (cat $@.partial; exit 1)
	mv $@.partial $@
endef

$(HANDOFF)/dpi_cluster/lef_bands.txt: $(HANDOFF)/dpi_cluster/dpi_cluster.lef $(PROJECT)/scripts/lef_bands.py $(CLUSTER_PLAN)/floorplan.tcl
	$(lef_bands)

HANDOFF_FILES += $(HANDOFF)/dpi_cluster/lef_bands.txt

# The manifest ties each level's files to the sign-off report that judged its
# def, gds and constraints, and is written only when every level's report
# passed a whole run on exactly those files. Files that are no longer part of
# the set are removed first. HANDOFF_SIGNOFF points it at other reports.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	rm -f $(HANDOFF)/MANIFEST.json $(HANDOFF)/MANIFEST.sha256 \
	  $(filter-out $(HANDOFF_FILES),$(wildcard $(addsuffix /*,$(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS)))))
	$(PYTHON) $(PROJECT)/scripts/handoff_manifest.py --root $(PROJECT) --handoff $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) \
	  --out $(HANDOFF)/MANIFEST.json --sums $(HANDOFF)/MANIFEST.sha256 $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES))
