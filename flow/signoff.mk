CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
# CHECK_REVISION=eco points the checks at the ECO revision's layouts and RTL
CHECK_REVISION ?= base
CHECK_DESIGN_SUFFIX := $(if $(filter eco,$(CHECK_REVISION)),_eco)
CHECKS := $(BUILD)/checks$(CHECK_DESIGN_SUFFIX)
CHECK_THREADS := 2
CHECK_KIT_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SRAM_LEFS := $(foreach sram,fakeram7_256x32 fakeram7_64x256 fakeram7_256x256,$(ASAP7)/lef/$(sram).lef)
CHECK_SRAM_LIBS := $(foreach sram,fakeram7_256x32 fakeram7_64x256 fakeram7_256x256,$(ASAP7)/lib/NLDM/$(sram).lib)
CHECK_CELL_MODELS := $(ASAP7)/verilog/stdcell

# The checks read each level's final layout. CHECK_STAGE=placed points them at
# the placed databases instead, for work before routing.
CHECK_STAGE ?= final
ENGINE_STEP_final := 6_final
ENGINE_STEP_placed := 3_5_place_dp
CLUSTER_STEP_final := 6_final
CLUSTER_STEP_placed := 3_6_place_repair_timing
ENGINE_CHECKED := $(ENGINE_BUILD)/results/asap7/dpi_engine/$(CHECK_REVISION)/$(ENGINE_STEP_$(CHECK_STAGE))
CLUSTER_CHECKED := $(CLUSTER_BUILD)/results/asap7/dpi_cluster/$(CHECK_REVISION)/$(CLUSTER_STEP_$(CHECK_STAGE))
CHECK_LEFS := $(CHECK_KIT_LEFS) $(CHECK_SRAM_LEFS) $(CLUSTER_VIEWS)/dpi_engine.lef

# parasitics of each level's final layout, by corner, as each flow names them
ENGINE_SPEF = $(ENGINE_BUILD)/results/asap7/dpi_engine/$(CHECK_REVISION)/6_final.$(1).spef
CLUSTER_SPEF = $(CLUSTER_BUILD)/results/asap7/dpi_cluster/$(CHECK_REVISION)/6_final.$(1).spef

# A result file exists only while its check passes. Each one that must fail
# keeps the output of the failing run instead. The checks take the layouts as
# they are built, so no rule here depends on them, and a missing one fails.
CHECK_RESULTS := scan_engine scan_cluster four_state_engine four_state_cluster reply_hold \
  utilization_engine utilization_cluster cell_mix_engine cell_mix_cluster m7_reservation cluster_floorplan \
  engine_floorplan port_skew_slow port_skew_fast \
  flat_func_slow flat_func_fast flat_shift_slow flat_shift_fast
CHECK_FAILURES := scan_cut four_state_no_reset utilization_tight cell_mix_tight m7_intrusion cluster_floorplan_moved
CHECK_FILES := $(addprefix $(CHECKS)/,$(addsuffix .txt,$(CHECK_RESULTS) $(CHECK_FAILURES)))

define need_simulator
	$(if $(filter undefined,$(origin simulate) $(origin simulate_netlist)),@echo "checks: tools/tools.mk defines no simulate or simulate_netlist"; exit 1)
endef

need_files = @for file in $(1); do [ -f $$file ] || { echo "checks: no $$file"; exit 1; }; done

# scan shift through every chain of a layout's netlist
SCAN_PREPARE = $(PYTHON) $(PROJECT)/scripts/scan_shift.py prepare --kit $(CHECK_CELL_MODELS) --bench $(PROJECT)/tb/scan_shift_tb.sv

$(CHECKS)/scan_engine.txt: $(PROJECT)/tb/scan_shift_tb.sv $(PROJECT)/scripts/scan_shift.py
	$(need_simulator)
	$(call need_files,$(ENGINE_CHECKED).v)
	rm -rf $(CHECKS)/scan_engine && mkdir -p $(CHECKS)/scan_engine
	$(SCAN_PREPARE) --out $(CHECKS)/scan_engine --top dpi_engine --chains 10 \
	  --macro-models $(PROJECT)/sim/fakeram7_256x32.sv $(PROJECT)/sim/fakeram7_64x256.sv --netlist $(ENGINE_CHECKED).v
	-$(call simulate_netlist,$(CHECKS)/scan_engine,files.f,scan_shift_tb,sim.log)
	$(PYTHON) $(PROJECT)/scripts/scan_shift.py judge --log $(CHECKS)/scan_engine/sim.log --level engine --chains 10 \
	  --netlist $(ENGINE_CHECKED).v > $@.partial || (cat $@.partial; exit 1)
	mv $@.partial $@

$(CHECKS)/scan_cluster.txt: $(PROJECT)/tb/scan_shift_tb.sv $(PROJECT)/scripts/scan_shift.py
	$(need_simulator)
	$(call need_files,$(CLUSTER_CHECKED).v $(ENGINE_CHECKED).v)
	rm -rf $(CHECKS)/scan_cluster && mkdir -p $(CHECKS)/scan_cluster
	$(SCAN_PREPARE) --out $(CHECKS)/scan_cluster --top dpi_cluster --chains 46 \
	  --macro-models $(addprefix $(PROJECT)/sim/,fakeram7_256x32.sv fakeram7_64x256.sv fakeram7_256x256.sv) \
	  --netlist $(CLUSTER_CHECKED).v $(ENGINE_CHECKED).v
	-$(call simulate_netlist,$(CHECKS)/scan_cluster,files.f,scan_shift_tb,sim.log)
	$(PYTHON) $(PROJECT)/scripts/scan_shift.py judge --log $(CHECKS)/scan_cluster/sim.log --level cluster --chains 46 \
	  --netlist $(CLUSTER_CHECKED).v --engine-netlist $(ENGINE_CHECKED).v > $@.partial || (cat $@.partial; exit 1)
	mv $@.partial $@

# the engine with the scan input of one flop left open must fail
$(CHECKS)/scan_cut.txt: $(PROJECT)/tb/scan_shift_tb.sv $(PROJECT)/scripts/scan_shift.py
	$(need_simulator)
	$(call need_files,$(ENGINE_CHECKED).v)
	rm -rf $(CHECKS)/scan_cut && mkdir -p $(CHECKS)/scan_cut
	$(PYTHON) $(PROJECT)/scripts/scan_shift.py cut $(ENGINE_CHECKED).v $(CHECKS)/scan_cut/netlist.v
	$(SCAN_PREPARE) --out $(CHECKS)/scan_cut --top dpi_engine --chains 10 \
	  --macro-models $(PROJECT)/sim/fakeram7_256x32.sv $(PROJECT)/sim/fakeram7_64x256.sv --netlist $(CHECKS)/scan_cut/netlist.v
	-$(call simulate_netlist,$(CHECKS)/scan_cut,files.f,scan_shift_tb,sim.log)
	! $(PYTHON) $(PROJECT)/scripts/scan_shift.py judge --log $(CHECKS)/scan_cut/sim.log --level engine --chains 10 \
	  --netlist $(CHECKS)/scan_cut/netlist.v > $@.partial || (cat $@.partial; echo "checks: a cut chain passed"; exit 1)
	grep -q '^FAIL chain [0-9]*: broken' $@.partial
	mv $@.partial $@

# four-state simulation of each level's RTL: no control output unknown after reset
FOUR_STATE_FILES = $(addprefix $(PROJECT)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PROJECT)/designs/$(1)$(CHECK_DESIGN_SUFFIX).json"))["files"]))')) \
  $(wildcard $(PROJECT)/sim/*.sv) $(if $(CHECK_DESIGN_SUFFIX),$(BUILD)/eco/src,$(PROJECT))/tb/four_state_tb.sv

define four_state
	$(need_simulator)
	rm -rf $(CHECKS)/$(1) && mkdir -p $(CHECKS)/$(1)
	printf '%s\n' +define+FOUR_STATE_ENGINE=$(2) $(call FOUR_STATE_FILES,$(3)) > $(CHECKS)/$(1)/files.f
	$(call simulate,$(CHECKS)/$(1),files.f,four_state_tb,sim.log,$(4))
endef

$(CHECKS)/four_state_engine.txt: $(call FOUR_STATE_FILES,dpi_engine)
	$(call four_state,four_state_engine,1,dpi_engine,) || (tail -30 $(CHECKS)/four_state_engine/sim.log; exit 1)
	grep -q '^FOUR STATE PASS$$' $(CHECKS)/four_state_engine/sim.log
	grep -v warning $(CHECKS)/four_state_engine/sim.log > $@

$(CHECKS)/four_state_cluster.txt: $(call FOUR_STATE_FILES,dpi_cluster)
	$(call four_state,four_state_cluster,0,dpi_cluster,) || (tail -30 $(CHECKS)/four_state_cluster/sim.log; exit 1)
	grep -q '^FOUR STATE PASS$$' $(CHECKS)/four_state_cluster/sim.log
	grep -v warning $(CHECKS)/four_state_cluster/sim.log > $@

# The engine testbench's reply_hold run around the RTL, built with its probes of the ring node,
# which the sign-off command's bench may not have: the node's reply to the ring side must hold
# from the acknowledge until the request falls, through a core reset too.
REPLY_HOLD_FILES = $(addprefix $(PROJECT)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PROJECT)/designs/dpi_engine$(CHECK_DESIGN_SUFFIX).json"))["files"]))')) \
  $(wildcard $(PROJECT)/sim/*.sv) $(if $(CHECK_DESIGN_SUFFIX),$(BUILD)/eco/src,$(PROJECT))/tb/dpi_engine_tb.sv

$(CHECKS)/reply_hold.txt: $(REPLY_HOLD_FILES)
	$(need_simulator)
	rm -rf $(CHECKS)/reply_hold && mkdir -p $(CHECKS)/reply_hold
	printf '%s\n' -D ENGINE_PROBES --timescale 1ns/1ps $(REPLY_HOLD_FILES) > $(CHECKS)/reply_hold/files.f
	$(call simulate,$(CHECKS)/reply_hold,files.f,dpi_engine_tb,sim.log,+test=reply_hold) || (tail -30 $(CHECKS)/reply_hold/sim.log; exit 1)
	grep -q '^BENCH PASS$$' $(CHECKS)/reply_hold/sim.log
	grep -v warning $(CHECKS)/reply_hold/sim.log > $@

# with the resets never asserted the outputs stay unknown, which must fail
$(CHECKS)/four_state_no_reset.txt: $(call FOUR_STATE_FILES,dpi_cluster)
	-$(call four_state,four_state_no_reset,0,dpi_cluster,+skip_reset)
	! grep -q '^FOUR STATE PASS$$' $(CHECKS)/four_state_no_reset/sim.log
	grep -q '^FAIL .* is x after reset' $(CHECKS)/four_state_no_reset/sim.log
	grep -v warning $(CHECKS)/four_state_no_reset/sim.log | head -40 > $@

# utilization and outline; the engine is held to the specification's 48%
$(CHECKS)/utilization_engine.txt: $(PROJECT)/scripts/utilization.py
	$(call need_files,$(ENGINE_CHECKED).def)
	mkdir -p $(@D)
	$(PYTHON) $(PROJECT)/scripts/utilization.py $(ENGINE_CHECKED).def --lef $(CHECK_LEFS) --level engine --max-pct 48 \
	  --aspect 1 --aspect-tolerance-um 1.08 > $@.partial || (cat $@.partial; exit 1)
	mv $@.partial $@

$(CHECKS)/utilization_cluster.txt: $(PROJECT)/scripts/utilization.py
	$(call need_files,$(CLUSTER_CHECKED).def)
	mkdir -p $(@D)
	$(PYTHON) $(PROJECT)/scripts/utilization.py $(CLUSTER_CHECKED).def --lef $(CHECK_LEFS) --level cluster \
	  --aspect 2 --aspect-tolerance-um 1.08 > $@.partial || (cat $@.partial; exit 1)
	mv $@.partial $@

# a bar below the engine's figure must fail
$(CHECKS)/utilization_tight.txt: $(PROJECT)/scripts/utilization.py
	$(call need_files,$(ENGINE_CHECKED).def)
	mkdir -p $(@D)
	! $(PYTHON) $(PROJECT)/scripts/utilization.py $(ENGINE_CHECKED).def --lef $(CHECK_LEFS) --level engine --max-pct 40 \
	  --aspect 1 --aspect-tolerance-um 1.08 > $@.partial || (cat $@.partial; echo "checks: a 40% bar passed"; exit 1)
	mv $@.partial $@

# SLVT share of each level's own cells
CELL_MIX_DEF_engine = $(ENGINE_CHECKED).def
CELL_MIX_DEF_cluster = $(CLUSTER_CHECKED).def

$(CHECKS)/cell_mix_engine.txt $(CHECKS)/cell_mix_cluster.txt: $(CHECKS)/cell_mix_%.txt: $(PROJECT)/scripts/cell_mix.py
	$(call need_files,$(CELL_MIX_DEF_$*))
	mkdir -p $(@D)
	$(PYTHON) $< $(CELL_MIX_DEF_$*) --max-slvt-pct 28 > $@.partial || (cat $@.partial; exit 1)
	mv $@.partial $@

# a bar below the engine's share must fail
$(CHECKS)/cell_mix_tight.txt: $(PROJECT)/scripts/cell_mix.py
	$(call need_files,$(ENGINE_CHECKED).def)
	mkdir -p $(@D)
	! $(PYTHON) $(PROJECT)/scripts/cell_mix.py $(ENGINE_CHECKED).def --max-slvt-pct 1 > $@.partial || (cat $@.partial; echo "checks: a 1% bar passed"; exit 1)
	mv $@.partial $@

# the M7 bands, which must stay free of cluster metal
M7_RESERVATION = $(PYTHON) $(PROJECT)/scripts/m7_reservation.py $(1) --lef $(CHECK_LEFS) --plan $(CLUSTER_PLAN)/floorplan.tcl \
  $(if $(filter final,$(CHECK_STAGE)),--routed)

$(CHECKS)/m7_reservation.txt: $(PROJECT)/scripts/m7_reservation.py $(PROJECT)/scripts/layout_files.py
	$(call need_files,$(CLUSTER_CHECKED).def)
	mkdir -p $(@D)
	$(call M7_RESERVATION,$(CLUSTER_CHECKED).def) > $@.partial || (cat $@.partial; exit 1)
	mv $@.partial $@

# a copy with one M7 strap in the first band must fail
$(CHECKS)/m7_intrusion.txt: $(PROJECT)/scripts/m7_reservation.py $(PROJECT)/scripts/layout_files.py
	$(call need_files,$(CLUSTER_CHECKED).def)
	mkdir -p $(CHECKS)/m7_intrusion
	$(PYTHON) -c 'import sys; text = open(sys.argv[1]).read(); \
	  open(sys.argv[2], "w").write(text.replace("+ ROUTED ", "+ ROUTED M7 544 + SHAPE STRIPE ( 25000 10000 ) ( 25000 20000 )\n      NEW ", 1))' \
	  $(CLUSTER_CHECKED).def $(CHECKS)/m7_intrusion/doctored.def
	! $(call M7_RESERVATION,$(CHECKS)/m7_intrusion/doctored.def) > $@.partial || (cat $@.partial; echo "checks: metal in a band passed"; exit 1)
	grep -q '^FAIL band 0 has cluster metal' $@.partial
	mv $@.partial $@

# channels between the engines, and pin sides
$(CHECKS)/cluster_floorplan.txt: $(PROJECT)/scripts/cluster_floorplan.py $(PROJECT)/scripts/layout_files.py
	$(call need_files,$(CLUSTER_CHECKED).def)
	mkdir -p $(@D)
	$(PYTHON) $(PROJECT)/scripts/cluster_floorplan.py $(CLUSTER_CHECKED).def --lef $(CHECK_LEFS) > $@.partial || (cat $@.partial; exit 1)
	mv $@.partial $@

# a copy with the last engine moved 2 um east must fail
$(CHECKS)/cluster_floorplan_moved.txt: $(PROJECT)/scripts/cluster_floorplan.py $(PROJECT)/scripts/layout_files.py
	$(call need_files,$(CLUSTER_CHECKED).def)
	mkdir -p $(CHECKS)/cluster_floorplan_moved
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  open(sys.argv[2], "w").write(re.sub(r"(- u_engine3 dpi_engine \+ FIXED \( )(\d+)", \
	    lambda match: match.group(1) + str(int(match.group(2)) + 2000), text, count=1))' $(CLUSTER_CHECKED).def $(CHECKS)/cluster_floorplan_moved/doctored.def
	! $(PYTHON) $(PROJECT)/scripts/cluster_floorplan.py $(CHECKS)/cluster_floorplan_moved/doctored.def --lef $(CHECK_LEFS) \
	  > $@.partial || (cat $@.partial; echo "checks: a wide channel passed"; exit 1)
	grep -q '^FAIL the channel between u_engine2 and u_engine3' $@.partial
	mv $@.partial $@

# the engine's own floorplan and scan targets on the same layout
$(CHECKS)/engine_floorplan.txt: $(PROJECT)/scripts/check_floorplan.py
	$(call need_files,$(ENGINE_CHECKED).def $(ENGINE_PLAN)/floorplan.json)
	mkdir -p $(@D)
	$(ENGINE_CHECK_FLOORPLAN) $(ENGINE_CHECKED).def $(if $(filter placed,$(CHECK_STAGE)),--legal) > $@.partial || (cat $@.partial; exit 1)
	mv $@.partial $@

# Flat timing of the cluster with every engine copy inside it, and the clock
# arrival at the registers on both sides of the engines' ports. The timer is
# the router's, which takes OpenROAD's commands.
FLAT_TIMER = $(ROUTER)
FLAT_LIBS_slow = $(CLUSTER_CORNER_LIBS_slow) $(CHECK_SRAM_LIBS)
FLAT_LIBS_fast = $(CLUSTER_CORNER_LIBS_fast) $(CHECK_SRAM_LIBS)
FLAT_PARASITICS := $(if $(filter final,$(CHECK_STAGE)),1,0)
FLAT_INPUTS = $(CLUSTER_CHECKED).v $(ENGINE_CHECKED).v $(if $(filter 1,$(FLAT_PARASITICS)),$(call CLUSTER_SPEF,$(1)) $(call ENGINE_SPEF,$(1)))

# $(1) mode, $(2) corner, $(3) script, $(4) result
define flat_run
	$(if $(FLAT_TIMER),,@echo "checks: tools/tools.mk defines no ROUTER"; exit 1)
	$(call need_files,$(call FLAT_INPUTS,$(2)))
	mkdir -p $(CHECKS)/flat
	env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=dpi_cluster FLAT_BLOCK=dpi_engine FLAT_REPORT=$(4).partial \
	  FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_NETLISTS="$(ENGINE_CHECKED).v $(CLUSTER_CHECKED).v" \
	  FLAT_SDC=$(PROJECT)/constraints/dpi_cluster.$(1).sdc FLAT_BLOCK_SDC=$(PROJECT)/constraints/dpi_engine.$(1).sdc \
	  FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_SPEF_TOP=$(call CLUSTER_SPEF,$(2)) FLAT_SPEF_BLOCK=$(call ENGINE_SPEF,$(2)) \
	  FLAT_NEED_TREE=$(FLAT_PARASITICS) SKEW_PERIOD_PCT=5 SKEW_FLOOR_PS=30 \
	  $(FLAT_TIMER) -no_splash -threads $(CHECK_THREADS) -exit $(PROJECT)/scripts/$(3) \
	  > $(CHECKS)/flat/$(notdir $(4:.txt=.log)) 2>&1 || (grep -v '^\[WARNING\|^read ' $(CHECKS)/flat/$(notdir $(4:.txt=.log)) | tail -20; exit 1)
	mv $(4).partial $(4)
endef

$(CHECKS)/flat_%.txt: $(PROJECT)/scripts/flat_timing.tcl $(PROJECT)/scripts/flat_design.tcl
	$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),flat_timing.tcl,$@)

# Skew at the port registers across the boundary, which each level's own
# sign-off leaves out. The bar is the sign-off's for ASAP7 port registers:
# within 5% of the period or 30 ps of the mean, whichever is larger.
$(CHECKS)/port_skew_%.txt: $(PROJECT)/scripts/port_skew.tcl $(PROJECT)/scripts/flat_design.tcl
	$(call flat_run,func,$*,port_skew.tcl,$@)

.PHONY: checks checks-summary
checks:
	@rm -f $(CHECK_FILES)
	-@$(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory -k $(CHECK_FILES)
	@$(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory checks-summary

checks-summary:
	@failed=0; \
	for name in $(CHECK_RESULTS); do \
	  if [ -f $(CHECKS)/$$name.txt ]; then echo "checks: $$name passed"; else echo "checks: $$name FAILED"; failed=$$((failed + 1)); fi; \
	done; \
	for name in $(CHECK_FAILURES); do \
	  if [ -f $(CHECKS)/$$name.txt ]; then echo "checks: $$name failed as it must"; else echo "checks: $$name did not fail as it must"; failed=$$((failed + 1)); fi; \
	done; \
	echo "checks on the $(CHECK_STAGE) layouts: $$failed not as expected"; \
	[ $$failed -eq 0 ]

# Sign-off of every level from its final layout. A level's last report is
# reused when it passed whole on inputs and a configuration of the same
# content, so a stopped run resumes where it stopped. Each run's wall time and
# peak memory go to LEVEL.usage.json beside its log.
SIGNOFF_LEVELS := dpi_engine dpi_cluster
SIGNOFF_VERDICTS = $(foreach level,$(SIGNOFF_LEVELS),$(BUILD)/signoff/$(level)/verdict.txt)
# An engine run peaked at 24 GiB and a cluster run at 30 GiB (35 GiB in use on
# the machine), against 47 GiB, so one whole run goes at a time: the engines on
# 7 cores each, the clusters on 14. Engines take the lock shared and clusters
# take it alone, so a cluster never runs beside an engine.
SIGNOFF_CORES := 7
SIGNOFF_CASES = $(patsubst $(PROJECT)/%,%,$(sort $(wildcard $(PROJECT)/tests/cases/*.hex $(PROJECT)/tests/cases/eco/*.hex)))
SIGNOFF_CLUSTER_CORES := 14

# With SIGNOFF_RELEASE=1 every run applies the release bars, which compare
# the figures with runs/signoff.csv instead of writing it, and a report is
# reused only if it was made at those bars: a release run stamps the
# release's file as well as the plain one.
SIGNOFF_RELEASE := 0
SIGNOFF_STAMP = $(BUILD)/signoff/$(1)$(if $(filter 1,$(SIGNOFF_RELEASE)),.release).inputs.json

# $(1) level, $(2) cores, $(3) cluster for a run that takes the lock alone,
# $(4) files that the run reads besides those its report lists;
# a run passes only with SIGNOFF PASS, since OPEN leaves items pending
define signoff_level
	rm -f $@ && mkdir -p $(@D)
	cd $(PROJECT) && if $(PYTHON) scripts/signoff_reuse.py check $(BUILD)/signoff/$(1)/report.json $(SIGNOFF_STAMP) \
	  > $(BUILD)/signoff/$(1).reuse.log; then \
	  cat $(BUILD)/signoff/$(1).reuse.log; \
	else \
	  rm -f $(BUILD)/signoff/$(1).inputs.json $(BUILD)/signoff/$(1).release.inputs.json && \
	  $(PYTHON) scripts/signoff_reuse.py stamp signoff/$(1).toml $(SIGNOFF_STAMP) $(SIGNOFF_CASES) $(4) && \
	  $(if $(filter 1,$(SIGNOFF_RELEASE)),cp $(SIGNOFF_STAMP) $(BUILD)/signoff/$(1).inputs.json &&) \
	  flock $(if $(3),,-s) $(BUILD)/signoff/$(or $(3),cluster).lock $(PYTHON) scripts/measure.py --name $(1) --out $(BUILD)/signoff/$(1).usage.json -- \
	    signoff run signoff/$(1).toml -j $(2) $(if $(filter 1,$(SIGNOFF_RELEASE)),--release,--record) --out $(BUILD)/signoff/$(1) \
	    > $(BUILD)/signoff/$(1).log 2>&1; \
	fi; \
	grep '^SIGNOFF ' $(BUILD)/signoff/$(1).log | tail -1 > $@.partial
	cat $@.partial
	grep -q '^SIGNOFF PASS' $@.partial
	mv $@.partial $@
endef

$(BUILD)/signoff/dpi_engine/verdict.txt: $(addprefix $(ENGINE_RESULTS)/6_final.,gds def) $(ENGINE_SYNTH)/synth.v \
  $(PROJECT)/signoff/dpi_engine.toml
	$(call signoff_level,dpi_engine,$(SIGNOFF_CORES))

# The cluster's power and levels checks read the engine's passed report, so
# that report joins the cluster's stamp and a new engine run runs it again.
$(BUILD)/signoff/dpi_cluster/verdict.txt: $(addprefix $(CLUSTER_RESULTS)/6_final.,gds def) $(CLUSTER_ENGINE_VIEWS) \
  $(PROJECT)/signoff/dpi_cluster.toml | $(BUILD)/signoff/dpi_engine/verdict.txt
	$(call signoff_level,dpi_cluster,$(SIGNOFF_CLUSTER_CORES),cluster,$(patsubst $(PROJECT)/%,%,$(BUILD))/signoff/dpi_engine/report.json)

# Layouts first, one step at a time at the flow's fixed thread count. Then
# the engine runs and the cluster runs, one at a time, each cluster only when
# its own engine has passed. The project's checks of both revisions go beside
# the cluster runs, one revision after the other: they read only the layouts
# and take 2 threads and 2.8 GiB, while a cluster run keeps two to five cores
# busy for most of its time and stays under 35 GiB in use.
SIGNOFF_AT_ONCE := 1
SIGNOFF_ENGINES = $(filter dpi_engine%,$(SIGNOFF_LEVELS))
SIGNOFF_CLUSTERS = $(filter dpi_cluster%,$(SIGNOFF_LEVELS))

.PHONY: signoff signoff-layouts
signoff-layouts: engine-route cluster-route $(call CLUSTER_SPEF,slow) $(call CLUSTER_SPEF,fast)

signoff:
	@rm -f $(SIGNOFF_VERDICTS)
	@mkdir -p $(BUILD)/signoff
	@$(PYTHON) $(PROJECT)/scripts/measure.py --name layouts --out $(BUILD)/signoff/layouts.usage.json -- \
	  $(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory signoff-layouts || { echo "signoff: a layout could not be built"; exit 1; }
	-@$(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory -k -j $(SIGNOFF_AT_ONCE) $(foreach level,$(SIGNOFF_ENGINES),$(BUILD)/signoff/$(level)/verdict.txt)
	@clusters=""; \
	for level in $(SIGNOFF_CLUSTERS); do \
	  engine=$$(echo $$level | sed 's/cluster/engine/'); \
	  if [ -f $(BUILD)/signoff/$$engine/verdict.txt ]; then clusters="$$clusters $(BUILD)/signoff/$$level/verdict.txt"; \
	  else echo "signoff: $$level not run, since $$engine did not pass"; fi; \
	done; \
	echo "signoff: the project's checks run beside the cluster runs, log in $(BUILD)/signoff/checks.log"; \
	$(PYTHON) $(PROJECT)/scripts/measure.py --name checks --out $(BUILD)/signoff/checks.usage.json -- sh -c \
	  '$(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory checks CHECK_STAGE=final; \
	   $(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory checks CHECK_STAGE=final CHECK_REVISION=eco' \
	  > $(BUILD)/signoff/checks.log 2>&1 & checks=$$!; \
	[ -z "$$clusters" ] || $(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory -k $$clusters; \
	wait $$checks; true
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  if [ -f $(BUILD)/signoff/$$level/verdict.txt ]; then echo "signoff: $$level PASS"; \
	  else echo "signoff: $$level not passed, see $(BUILD)/signoff/$$level.log"; failed=1; fi; \
	done; \
	$(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory checks-summary CHECK_STAGE=final > /dev/null || { echo "signoff: the project's checks fail, see $(BUILD)/signoff/checks.log"; failed=1; }; \
	$(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory checks-summary CHECK_STAGE=final CHECK_REVISION=eco > /dev/null || { echo "signoff: the project's checks of the ECO revision fail, see $(BUILD)/signoff/checks.log"; failed=1; }; \
	$(PYTHON) $(PROJECT)/scripts/signoff_usage.py $(BUILD)/signoff layouts checks $(SIGNOFF_LEVELS); \
	[ $$failed -eq 0 ] && echo "signoff: every level signed off and every check passed"; \
	[ $$failed -eq 0 ]
