GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
EQCHECK := eqcheck

# The stock flow runs every step in the router. Its own settings reach the
# flow as hooks (ROUTER_HOOKS) and as clock tree options: the skew bound that
# a level's CTS_MAX_SKEW (ps) sets, and the engines' latency built into the
# cluster's tree as planned skew.
FLOW_TOOL := OPENROAD_EXE=$(LAYPNR) ROUTER_HOOKS=$(PROJECT)/tools/hooks \
  CTS_SKEW_ARGS='-max_skew $$(CTS_MAX_SKEW)' CTS_LATENCY_ARGS=-latency_as_skew

# synthesis into folder $(1), with the design named by the variables in $(2)
define synthesize
	mkdir -p $(1)
	env $(2) RESULTS_DIR=$(1) REPORTS_DIR=$(1) $(GATESYN) $(PROJECT)/tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
endef

# Proves a layout's netlist equal to the RTL, scan held off, from the reset.
# $(1) work folder, which must not lie behind a link, $(2) netlist, $(3) top,
# $(4) RTL files, $(5) Liberty files, $(6) clocks, $(7) scan outputs,
# $(8) synthesis stages, $(9) resets held low. Where the reference has an x
# (a read past the end of an array, say), any value of the netlist passes
# there, and the findings file says where.
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(3) $(foreach lib,$(5),--lib $(lib)) $(foreach port,$(7),--remove-port $(port)) \
	  --findings $(1)/in/ref.found -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
	$(PYTHON) $(PROJECT)/scripts/remove_outputs.py $(2) $(1)/in/net.v $(7)
	cp -r $(8) $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(3)'" \
	  "verilog_design2_top: '$(3)'" \
	  "liberty_files: [$(subst $(SPACE),$(COMMA) ,$(foreach lib,$(5),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: $$(grep -q '^x ' $(1)/in/ref.found && echo dont_care || echo free)" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(SPACE),$(COMMA) ,$(foreach clock,$(6),'$(clock)'))]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "reset: {$(subst @, ,$(subst $(SPACE),$(COMMA) ,$(foreach reset,$(9),$(reset):@0)))}" \
	  "reset_cycles: 4" \
	  "hints: ['in/stages']" \
	  "report_json: report.json" \
	  "budget_wall_s: 3600" \
	  "threads: $(THREADS)" > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || (tail -30 eqcheck.log; exit 1)
	tail -5 $(1)/eqcheck.log
endef

COMMA := ,
SPACE := $(subst ,, )

POPPY := poppy

# four-state simulation: $(1) folder, $(2) file list, $(3) top, $(4) log, $(5) plusargs
define simulate
	cd $(1) && $(POPPY) sim -f $(2) --top $(3) --threads 2 --build-threads 2 $(5) > $(4) 2>&1
endef

# the same on a gate netlist, with the cells' timing left out
define simulate_netlist
	cd $(1) && $(POPPY) sim -f $(2) --top $(3) -nospecify --threads 2 --build-threads 2 $(5) > $(4) 2>&1
endef

# the router, which also times a flat netlist
ROUTER := $(LAYPNR)
