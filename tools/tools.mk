# PROGRAMS
SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck

SYNTH_EFFORT ?= medium
SYNTH_GATE_BITS ?= 32
SYNTH_GATE_CELL := ICGx1_ASAP7_75t_R
PNR_HOOKS := tools/pnr_hooks.tcl
EQUIV_WALL ?= 600
EQUIV_JOB := tools/equivalence.yaml

# SYNTHESIS
# $(call synthesize,top,folder,sources,black boxes,constraints,libraries)
define synthesize
	@mkdir -p $(2)
	@rm -rf $(2)/hints
	@echo "$(1): synthesis"
	@THREADS=$(THREADS) SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_BLACKBOXES="$(4)" \
	  SYNTH_SDC=$(5) SYNTH_LIBS="$(6)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_GATE_BITS=$(SYNTH_GATE_BITS) SYNTH_GATE_CELL=$(SYNTH_GATE_CELL) \
	  SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	  $(SYNTH) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { grep -E "ERROR|SDC-" $(2)/synth.log | head -20; tail -3 $(2)/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042" $(2)/synth.log || true
	@$(SYNTH) counts $(foreach lib,$(6),--lib $(lib)) --top $(1) -o $(2)/counts.txt $(2)/$(1).v 2> $(2)/counts.log
endef

# $(call reference,top,folder,sources,black boxes,libraries,ports to leave out)
define reference
	@mkdir -p $(2)
	@echo "$(1): reference for the equivalence check"
	@$(SYNTH) ref --top $(1) $(foreach lib,$(5),--lib $(lib)) $(foreach box,$(4),--blackbox $(box)) \
	  $(foreach port,$(6),--remove-port $(port)) --findings $(2)/ref.found -o $(2)/ref.v $(3) \
	  > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
endef

# PLACE AND ROUTE
# $(call pnr,block,script,log name,settings)
define pnr
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	BLOCK=$(1) RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports FLOW_DIR=flow \
	  PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(4) \
	  $(PNR) -threads $(THREADS) -no_splash -exit $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }; \
	echo "$(3): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/logs/times.txt
endef

# $(call pnr_in,block,script,log name,settings,folder): as pnr, with the
# results in another folder than the block's own (a fix of a routed level)
define pnr_in
	@mkdir -p $(5)/logs
	@echo "$(1) in $(5): $(2)"
	@start=$$(date +%s); \
	BLOCK=$(1) RESULTS_DIR=$(5) REPORTS_DIR=$(5)/reports FLOW_DIR=flow \
	  PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(4) \
	  $(PNR) -threads $(THREADS) -no_splash -exit $(2) > $(5)/logs/$(3).log 2>&1 \
	  || { tail -30 $(5)/logs/$(3).log; exit 1; }; \
	echo "$(3): $$(( $$(date +%s) - start )) s" | tee -a $(5)/logs/times.txt
endef

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down. Keys that the
# synthesis hints ask for (clock_gates with inferred gates) join the job.
# $(call equivalence,top,folder,reference folder,netlist,hints,libraries,ports to leave out)
define equivalence
	@echo "$(1): equivalence of $(4)"
	@rm -rf $(2) && mkdir -p $(2)/in
	@cp $(3)/ref.v $(3)/ref.v.boxes $(2)/in/
	@python3 tools/strip_ports.py $(4) $(2)/in/netlist.v $(7)
	@cp -r $(5) $(2)/in/hints
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(6),'$(lib)'))]"; \
	  sed -e "s/@WALL@/$(EQUIV_WALL)/" -e "s/@THREADS@/$(THREADS)/" tools/equivalence.yaml; \
	  sed -n 's/^# the job needs //p' $(5)/hints.lec | tr ',' '\n' | sed 's/^ *//' | while read -r key; do \
	    grep -q "^$${key%%:*}:" tools/equivalence.yaml || echo "$$key"; done; \
	} > $(2)/job.yaml
	@cd $$(realpath $(2)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -3 eqcheck.out; exit $$status
endef

comma := ,
space := $(empty) $(empty)
