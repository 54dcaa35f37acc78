# PROJECT CHECKS
# Targets that sign-off does not measure, run on the built layouts: make checks
# runs them all, and make checks-fail shows each one failing on its bad input
# under tests/cases.
include tools/checks_sim.mk
include scripts/spares.mk

comma := ,

BUILD ?= build
CHECKS := $(BUILD)/checks

# The flat timing and power checks also write their reports here, and make
# handoff points it into the hand-off folder.
CHECK_REPORTS ?= $(CHECKS)/reports
CHECK_TILE := $(BUILD)/dpe_tile

# The quad that the checks read, with its sign-off run's folder name and
# the design description, RTL, model and testbench that go with it.
CHECK_QUAD ?= $(BUILD)/dpe_quad
CHECK_QUAD_RUN ?= dpe_quad
CHECK_DESIGN ?= design.json
CHECK_SOURCES ?= .

# Simulations run clk at the period of the design description, as sign-off's
# bench run does.
CHECK_PERIOD_NS = $(shell python3 -c 'import json; print(*[clock["period_ns"] for clock in \
  json.load(open("$(CHECK_DESIGN)"))["clocks"] if clock["port"] == "clk"])' 2>/dev/null)
check_period = @[ -n "$(CHECK_PERIOD_NS)" ] || { echo "FAIL no clk period in $(CHECK_DESIGN)"; exit 1; }

CASES := tests/cases
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_LIB_DIR := $(CHECK_PLATFORM)/lib/NLDM
SRAM_MODELS := model/fakeram_256x64.sv model/fakeram_256x128.sv
TILE_INSTANCES := u_tile_sw u_tile_se u_tile_nw u_tile_ne

# $(call check_libs,corner): the cells of every threshold and the SRAMs at one corner
check_libs = $(foreach vt,R L SL, \
  $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
  $(CHECK_LIB_DIR)/fakeram_256x64.lib $(CHECK_LIB_DIR)/fakeram_256x128.lib

# $(call expect_failure,log,text): the check must have failed and said so
define expect_failure
	@cat $(1)
	@grep -qF -- "$(2)" $(1) || { echo "CHECKS-FAIL: not reported: $(2)"; exit 1; }
endef

.PHONY: checks checks-fail check-slvt check-hold-buffers check-utilization check-flat-timing \
  check-flat-timing-ss check-flat-timing-ff check-flat-timing-938 check-flat-timing-938-ss check-flat-timing-938-ff \
  check-floorplan check-reset-x check-scan-shift check-scan-shift-tile check-scan-shift-quad check-power model-test

# The hand-off runs the flat timing and power checks into its own folder, so
# make signoff runs only the others after it.
CHECKS_BESIDE_HANDOFF := check-slvt check-hold-buffers check-utilization check-floorplan check-reset-x check-scan-shift model-test
checks: $(CHECKS_BESIDE_HANDOFF) check-flat-timing check-flat-timing-938 check-power

# THRESHOLDS, HOLD BUFFERS AND UTILIZATION
check-slvt:
	scripts/check_slvt $(CHECK_QUAD)/6_final.def $(CHECK_TILE)/6_final.def:4

check-hold-buffers:
	scripts/check_hold_buffers $(CHECK_TILE)/6_final.def $(CHECK_QUAD)/6_final.def

# A metal-only fix has no floorplan or placed layout of its own, so its
# checks point these elsewhere.
CHECK_TILE_FLOORPLAN ?= $(CHECK_TILE)/2_floorplan.def
CHECK_TILE_PLACED ?= $(CHECK_TILE)/3_3_place.def
CHECK_QUAD_PLACED ?= $(CHECK_QUAD)/3_3_place.def

check-utilization:
	scripts/check_utilization --floorplan $(CHECK_TILE_FLOORPLAN)
	scripts/check_utilization $(CHECK_TILE)/6_final.def

# FLOORPLAN
# The placed layouts against the floorplan and scan targets, as in CI, with
# the longest distance from a register to a spare register. The quad is read
# with build/dpe_tile's abstract unless CHECK_QUAD_LEFS names the LEFs.
CHECK_QUAD_LEFS ?=

check-floorplan:
	scripts/check_floorplan tile $(CHECK_TILE_PLACED) flow/dpe_tile/setup.tcl
	scripts/check_floorplan quad $(CHECK_QUAD_PLACED) flow/dpe_quad/setup.tcl$(foreach lef,$(CHECK_QUAD_LEFS), --lef $(lef))

# FLAT TIMING
# The routed netlists and parasitics of both levels, linked flat. FLAT_SOURCE
# = signoff takes those that sign-off wrote, with its corner's parasitics.
# Each run copies its inputs first, so that a layout rebuilt meanwhile cannot
# mix with the one being timed (scripts/flat_inputs.py says what else the
# copies change).
FLAT_SOURCE ?= flow
CHECK_LEVELS := dpe_tile:$(CHECK_TILE):dpe_tile dpe_quad:$(CHECK_QUAD):$(CHECK_QUAD_RUN)
ifeq ($(FLAT_SOURCE),signoff)
flat_netlist = $(BUILD)/signoff/$(2)/layout/final.v
flat_spef = $(BUILD)/signoff/$(2)/parasitics/$(3).spef
else
flat_netlist = $(1)/6_final.v
flat_spef = $(1)/6_final.spef
endif

# $(call flat_folder,corner,bin)
flat_folder = $(CHECKS)/flat_timing$(if $(2),_$(2))/$(1)

# $(call flat_timing,corner,judge insertion,constraints,bin)
# A bin names another clk period in ps and goes to a folder of its own. The
# layout flow's FLOW_SCAN_FREE is cleared, so that the functional constraints
# hold scan_en at 0 as sign-off reads them.
define flat_timing
	@rm -rf $(call flat_folder,$(1),$(4)) && mkdir -p $(call flat_folder,$(1),$(4))
	@for entry in $(CHECK_LEVELS); do \
	  level=$${entry%%:*}; run=$${entry##*:}; folder=$${entry#*:}; folder=$${folder%:*}; \
	  netlist=$(call flat_netlist,$$folder,$$run); spef=$(call flat_spef,$$folder,$$run,$(1)); \
	  ls -l --time-style=+%F.%T $$netlist $$spef | awk '{print "input", $$7, $$6}'; \
	  scripts/flat_inputs.py $$netlist $$spef $(call flat_folder,$(1),$(4))/$$level.v \
	    $(call flat_folder,$(1),$(4))/$$level.spef || exit 1; done
	@echo "flat timing at $(1)$(if $(4), with clk at $(4) ps)"
	@env -u FLOW_SCAN_FREE FLAT_TOP=dpe_quad FLAT_CORNER=$(1) FLAT_CLOCK=clk FLAT_MACROS="fakeram_*" FLAT_INSERTION=$(2) \
	  FLAT_BIN=$(4) FLAT_BLOCKS="$(foreach instance,$(TILE_INSTANCES),$(instance) $(call flat_folder,$(1),$(4))/dpe_tile.spef)" \
	  FLAT_LIBS="$(call check_libs,$(1))" \
	  FLAT_NETLISTS="$(call flat_folder,$(1),$(4))/dpe_tile.v $(call flat_folder,$(1),$(4))/dpe_quad.v" \
	  FLAT_TOP_SPEF=$(call flat_folder,$(1),$(4))/dpe_quad.spef FLAT_SDC=$(3) \
	  FLAT_REPORTS=$(CHECK_REPORTS) sta -no_splash -threads 1 -exit scripts/flat_timing.tcl \
	  > $(call flat_folder,$(1),$(4)).log 2>&1; \
	  status=$$?; grep -vE "^Warning (1212|1652|1010)" $(call flat_folder,$(1),$(4)).log | grep -vE "^ *$$"; exit $$status
endef

check-flat-timing: check-flat-timing-ss check-flat-timing-ff

check-flat-timing-ss:
	$(call flat_timing,SS,1,constraints/dpe_quad.func.sdc)

check-flat-timing-ff:
	$(call flat_timing,FF,0,constraints/dpe_quad.func.sdc)

# 938 PS BIN
# The same routed netlists at release 1.2's clock, 1,066 MHz. The copy of the
# functional constraints moves clk and the one-period maximum delays to
# 938 ps and keeps every port budget in picoseconds, since the fabric around
# the quad keeps its speed in either bin.
FLAT_BIN_PS := 938
# The spine's part of the scan_en bound, a budget that stays in picoseconds.
SCAN_EN_SPINE_PS := 373
FLAT_BIN_SDC := $(CHECKS)/flat_timing_$(FLAT_BIN_PS)/dpe_quad.func.$(FLAT_BIN_PS).sdc

$(FLAT_BIN_SDC): constraints/dpe_quad.func.sdc scripts/sdc_at_period.py
	@mkdir -p $(dir $@)
	scripts/sdc_at_period.py $< $@ --clock clk --period $(FLAT_BIN_PS) --budget $(SCAN_EN_SPINE_PS)

check-flat-timing-938: check-flat-timing-938-ss check-flat-timing-938-ff

check-flat-timing-938-ss: $(FLAT_BIN_SDC)
	$(call flat_timing,SS,0,$(FLAT_BIN_SDC),$(FLAT_BIN_PS))

check-flat-timing-938-ff: $(FLAT_BIN_SDC)
	$(call flat_timing,FF,0,$(FLAT_BIN_SDC),$(FLAT_BIN_PS))

# RESET WITH UNKNOWN INPUTS
# The RTL of design.json, the SRAM models and the kit's clock gate model.
CELL_SEQ_MODEL := $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call reset_files,rtl folder,file list)
define reset_files
	@mkdir -p $(dir $(2))
	@python3 -c 'import json, sys; d = json.load(open("$(CHECK_DESIGN)")); \
	  print("\n".join([m["model"] for m in d["macros"] if m.get("model")] + ["$(CELL_SEQ_MODEL)"] \
	  + [f.replace("rtl/", "$(1)/", 1) for f in d["files"]] + ["tests/reset_x_tb.sv"]))' > $(2)
endef

check-reset-x:
	$(check_period)
	$(call reset_files,rtl,$(CHECKS)/reset_x/files.f)
	$(call checks_sim,$(CHECKS)/reset_x/files.f,reset_x_tb,+period_ns=$(CHECK_PERIOD_NS)) > $(CHECKS)/reset_x/run.log 2>&1; \
	  status=$$?; grep -E "^(FIGURE|FAULT|RESET X|ERROR)" $(CHECKS)/reset_x/run.log; exit $$status

# SCAN SHIFT
# Chains are traced in the netlist, then shifted through in simulation.
check-scan-shift: check-scan-shift-tile check-scan-shift-quad

# $(call scan_shift,name,top,netlists,chains,ring_clk chains)
define scan_shift
	@mkdir -p $(CHECKS)/scan_$(1)
	scripts/check_scan_chains $(2) $(3) --chains $(4) --ring-bits $(5) $(foreach model,$(SRAM_MODELS),--model $(model)) \
	  --out $(CHECKS)/scan_$(1) > $(CHECKS)/scan_$(1)/chains.log 2>&1; echo $$? > $(CHECKS)/scan_$(1)/chains.status
	@cat $(CHECKS)/scan_$(1)/chains.log
	$(call checks_sim,$(CHECKS)/scan_$(1)/files.f,scan_shift_tb,) > $(CHECKS)/scan_$(1)/sim.log 2>&1; \
	  status=$$?; grep -E "^(chain|FIGURE|SCAN SHIFT|ERROR)" $(CHECKS)/scan_$(1)/sim.log; \
	  exit $$(( status || $$(cat $(CHECKS)/scan_$(1)/chains.status) ))
endef

check-scan-shift-tile:
	$(call scan_shift,tile,dpe_tile,$(CHECK_TILE)/6_final.v,8,7)

check-scan-shift-quad:
	$(call scan_shift,quad,dpe_quad,$(CHECK_QUAD)/6_final.v $(CHECK_TILE)/6_final.v,40,7$(comma)15$(comma)23$(comma)31$(comma)39)

# IDLE AND FULL-LOAD POWER
# The workload runs on the routed netlists of both levels. A first run
# checks that the bench passes there and gives the window times, then each
# window is simulated again with its nets dumped, turned into pin activity and
# reported at the typical corner.
POWER := $(CHECKS)/power
POWER_NETLISTS := $(POWER)/in/dpe_tile.v $(POWER)/in/dpe_quad.v

power_window = $$(sed -n 's/^FIGURE $(1) //p' $(POWER)/workload.log)

check-power:
	$(check_period)
	@rm -rf $(POWER) && mkdir -p $(POWER)/in
	@for entry in $(CHECK_LEVELS); do \
	  level=$${entry%%:*}; folder=$${entry#*:}; folder=$${folder%:*}; \
	  ls -l --time-style=+%F.%T $$folder/6_final.v $$folder/6_final.spef | awk '{print "input", $$7, $$6}'; \
	  scripts/flat_inputs.py $$folder/6_final.v $$folder/6_final.spef $(POWER)/in/$$level.v \
	    $(POWER)/in/$$level.spef || exit 1; done
	@{ scripts/cell_models.py $(POWER)/cells; printf '%s\n' $(SRAM_MODELS) $(POWER_NETLISTS) \
	  $(CHECK_SOURCES)/model/dpe_model_pkg.sv $(CHECK_SOURCES)/tb/dpe_quad_tb.sv; } > $(POWER)/workload.f
	@{ cat $(POWER)/workload.f; echo tests/power_window_tb.sv; } > $(POWER)/window.f
	@echo "workload on the routed netlists"
	@$(call checks_sim,$(POWER)/workload.f,dpe_quad_tb,+test=workload +period_ns=$(CHECK_PERIOD_NS)) > $(POWER)/workload.log 2>&1; \
	  status=$$?; grep -E "^(FIGURE|BENCH)" $(POWER)/workload.log; \
	  [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(POWER)/workload.log
	@echo "full-load window, nets dumped"
	@$(call checks_sim,$(POWER)/window.f,power_window_tb,+test=workload +period_ns=$(CHECK_PERIOD_NS) \
	  +window_from_ns=$(call power_window,full_start_ns) +window_to_ns=$(call power_window,full_end_ns) \
	  +window_vcd=$(POWER)/full.vcd) > $(POWER)/full.log 2>&1
	@echo "idle window, nets dumped"
	@$(call checks_sim,$(POWER)/window.f,power_window_tb,+test=workload +period_ns=$(CHECK_PERIOD_NS) \
	  +window_from_ns=$(call power_window,idle_start_ns) +window_to_ns=$(call power_window,idle_end_ns) \
	  +window_vcd=$(POWER)/idle.vcd) > $(POWER)/idle.log 2>&1
	scripts/vcd_to_saif.py dpe_quad $(POWER_NETLISTS) --vcd $(POWER)/full.vcd --scope power_window_tb.bench.dut --saif $(POWER)/full.saif
	scripts/vcd_to_saif.py dpe_quad $(POWER_NETLISTS) --vcd $(POWER)/idle.vcd --scope power_window_tb.bench.dut --saif $(POWER)/idle.saif
	@rm -f $(POWER)/full.vcd $(POWER)/idle.vcd
	@echo "power of both windows at the typical corner"
	@POWER_TOP=dpe_quad POWER_SCOPE=power_window_tb/bench/dut \
	  POWER_BLOCKS="$(foreach instance,$(TILE_INSTANCES),$(instance) $(POWER)/in/dpe_tile.spef)" \
	  POWER_WINDOWS="full $(POWER)/full.saif idle $(POWER)/idle.saif" POWER_LIBS="$(call check_libs,TT)" \
	  POWER_NETLISTS="$(POWER_NETLISTS)" POWER_TOP_SPEF=$(POWER)/in/dpe_quad.spef POWER_SDC=constraints/dpe_quad.func.sdc \
	  POWER_REPORTS=$(CHECK_REPORTS) POWER_CORNER="TT (0.70 V, 25 C), the kit's typical libraries" \
	  POWER_WORKLOAD="dpe_quad_tb +test=workload, clk at $(CHECK_PERIOD_NS) ns, on the routed netlists of both levels" \
	  POWER_SPANS="full $(call power_window,full_start_ns) $(call power_window,full_end_ns) \
	  idle $(call power_window,idle_start_ns) $(call power_window,idle_end_ns)" \
	  sta -no_splash -threads 1 -exit scripts/power_windows.tcl > $(POWER)/power.log 2>&1; \
	  status=$$?; grep -E "^(FIGURE|FAIL|NOTE|POWER|REPORT) " $(POWER)/power.log; exit $$status

# MODEL SELF-TEST
# The reference model against its hand-worked cases. The bench reports a
# wrong case on a line of its own and ends with its verdict, but leaves the
# simulator's exit status alone.
MODEL_TEST := $(CHECKS)/model_test
MODEL_TEST_FILES ?= model/dpe_model_pkg.sv tb/dpe_model_tb.sv

# $(call model_test_passed,log)
model_test_passed = [ "$$(grep "^BENCH " $(1) | tail -1)" = "BENCH PASS" ] && ! grep -q "^ERROR" $(1)

model-test:
	@mkdir -p $(MODEL_TEST)
	@printf '%s\n' $(MODEL_TEST_FILES) > $(MODEL_TEST)/files.f
	@$(call checks_sim,$(MODEL_TEST)/files.f,dpe_model_tb,) > $(MODEL_TEST)/run.log 2>&1; \
	  status=$$?; grep -E "^(ERROR|model self-test|BENCH)" $(MODEL_TEST)/run.log; \
	  [ $$status -eq 0 ] && $(call model_test_passed,$(MODEL_TEST)/run.log)

# EACH CHECK ON ITS BAD INPUT
.PHONY: checks-fail-slvt checks-fail-hold-buffers checks-fail-utilization checks-fail-flat-timing \
  checks-fail-flat-timing-gates checks-fail-flat-timing-scan checks-fail-flat-timing-bin checks-fail-reset-x \
  checks-fail-scan-shift checks-fail-scan-order checks-fail-scan-enable checks-fail-scan-bound \
  checks-fail-power checks-fail-power-sram checks-fail-bumps checks-fail-model-test
checks-fail: checks-fail-slvt checks-fail-hold-buffers checks-fail-utilization checks-fail-flat-timing \
  checks-fail-flat-timing-gates checks-fail-flat-timing-scan checks-fail-flat-timing-bin checks-fail-reset-x \
  checks-fail-scan-shift checks-fail-scan-order checks-fail-scan-enable checks-fail-scan-bound \
  checks-fail-power checks-fail-power-sram checks-fail-bumps checks-fail-model-test \
  checks-fail-spare-map checks-fail-base-digest
	@echo "CHECKS-FAIL PASS: every check failed on its bad input, for the planted reasons"

checks-fail-slvt:
	@mkdir -p $(CHECKS)/fail
	@! scripts/check_slvt $(CASES)/slvt/netlist.v > $(CHECKS)/fail/slvt.log 2>&1
	$(call expect_failure,$(CHECKS)/fail/slvt.log,FAIL SLVT is 40.0% of the cells$(comma) at most 35%)

checks-fail-hold-buffers:
	@mkdir -p $(CHECKS)/fail
	@! scripts/check_hold_buffers $(CASES)/hold_buffers/level.def > $(CHECKS)/fail/hold_buffers.log 2>&1
	$(call expect_failure,$(CHECKS)/fail/hold_buffers.log,hold buffers take 35.44% of the standard-cell area)

checks-fail-utilization:
	@mkdir -p $(CHECKS)/fail
	@! scripts/check_utilization --floorplan $(CASES)/utilization/tile.def > $(CHECKS)/fail/utilization.log 2>&1
	$(call expect_failure,$(CHECKS)/fail/utilization.log,FAIL utilization 2.5%$(comma) not 53% within 1 point)

# Rows 30 um apart bring shifted neighbours within the bump rule.
checks-fail-bumps:
	@mkdir -p $(CHECKS)/fail
	@! python3 scripts/bump_sources.py --row-pitch 30 --list > $(CHECKS)/fail/bumps.log 2>&1
	$(call expect_failure,$(CHECKS)/fail/bumps.log,under the rule's 40.0 um)

# A top with two copies of a block, one of them behind a long trunk, and a
# spine flop that drives both on the earliest clock. It holds no clock gate
# and no scan_en, so the enable report fails as well.
checks-fail-flat-timing:
	@mkdir -p $(CHECKS)/fail
	@! FLAT_TOP=quad_case FLAT_CORNER=SS FLAT_CLOCK=clk FLAT_MACROS="fakeram_*" FLAT_INSERTION=1 \
	  FLAT_BLOCKS="u_tile_a $(CASES)/flat_timing/block.spef u_tile_b $(CASES)/flat_timing/block.spef" \
	  FLAT_LIBS="$(call check_libs,SS)" FLAT_NETLISTS="$(CASES)/flat_timing/block.v $(CASES)/flat_timing/top.v" \
	  FLAT_TOP_SPEF=$(CASES)/flat_timing/top.spef FLAT_SDC=$(CASES)/flat_timing/case.sdc \
	  sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(CHECKS)/fail/flat_timing.raw 2>&1
	@grep -vE "^Warning 1212" $(CHECKS)/fail/flat_timing.raw > $(CHECKS)/fail/flat_timing.log
	$(call expect_failure,$(CHECKS)/fail/flat_timing.log,FAIL insertion: 1312.7 ps$(comma) over 590 ps)
	$(call expect_failure,$(CHECKS)/fail/flat_timing.log,FAIL skew: 1312.7 ps over the quad$(comma) over 100 ps)
	$(call expect_failure,$(CHECKS)/fail/flat_timing.log,FAIL hold: -1258.7 ps into u_tile_b at SS)
	$(call expect_failure,$(CHECKS)/fail/flat_timing.log,FAIL gate enables: no root gate u_tile_a/u_clock_control.u_root_gate.u_cell)
	$(call expect_failure,$(CHECKS)/fail/flat_timing.log,FAIL scan_en: no port scan_en in quad_case)

# Root gates with an SRAM behind them, a spine gate and scan_en, but no gate
# that synthesis inserted. That class alone must fail, and nothing else may.
GATE_CASE_FAULT := FAIL gate enables: no gate found among the gates inserted by synthesis
checks-fail-flat-timing-gates:
	@mkdir -p $(CHECKS)/fail
	@! FLAT_TOP=gate_quad_case FLAT_CORNER=SS FLAT_CLOCK=clk FLAT_MACROS="fakeram_*" FLAT_INSERTION=0 \
	  FLAT_BLOCKS="u_tile_a $(CASES)/flat_timing/gates_block.spef u_tile_b $(CASES)/flat_timing/gates_block.spef" \
	  FLAT_LIBS="$(call check_libs,SS)" FLAT_NETLISTS="$(CASES)/flat_timing/gates_block.v $(CASES)/flat_timing/gates_top.v" \
	  FLAT_TOP_SPEF=$(CASES)/flat_timing/gates_top.spef FLAT_SDC=$(CASES)/flat_timing/gates.sdc \
	  sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(CHECKS)/fail/flat_timing_gates.raw 2>&1
	@grep -vE "^Warning 1212" $(CHECKS)/fail/flat_timing_gates.raw > $(CHECKS)/fail/flat_timing_gates.log
	$(call expect_failure,$(CHECKS)/fail/flat_timing_gates.log,$(GATE_CASE_FAULT))
	$(call expect_failure,$(CHECKS)/fail/flat_timing_gates.log,FLAT SS FAIL)
	@! grep "^FAIL" $(CHECKS)/fail/flat_timing_gates.log | grep -vF -- "$(GATE_CASE_FAULT)" \
	  || { echo "CHECKS-FAIL: faults beside the planted one"; exit 1; }

# The same case with the layout flow's setting, which leaves scan_en free in
# the functional constraints. Only the scan_en faults may join the gate case's
# own.
checks-fail-flat-timing-scan:
	@mkdir -p $(CHECKS)/fail
	@! FLOW_SCAN_FREE=1 FLAT_TOP=gate_quad_case FLAT_CORNER=SS FLAT_CLOCK=clk FLAT_MACROS="fakeram_*" FLAT_INSERTION=0 \
	  FLAT_BLOCKS="u_tile_a $(CASES)/flat_timing/gates_block.spef u_tile_b $(CASES)/flat_timing/gates_block.spef" \
	  FLAT_LIBS="$(call check_libs,SS)" FLAT_NETLISTS="$(CASES)/flat_timing/gates_block.v $(CASES)/flat_timing/gates_top.v" \
	  FLAT_TOP_SPEF=$(CASES)/flat_timing/gates_top.spef FLAT_SDC=$(CASES)/flat_timing/gates.sdc \
	  sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(CHECKS)/fail/flat_timing_scan.raw 2>&1
	@grep -vE "^Warning 1212" $(CHECKS)/fail/flat_timing_scan.raw > $(CHECKS)/fail/flat_timing_scan.log
	$(call expect_failure,$(CHECKS)/fail/flat_timing_scan.log,FAIL scan_en: scan_en is not held at 0 by case analysis)
	$(call expect_failure,$(CHECKS)/fail/flat_timing_scan.log,FAIL scan_en: 1 of 1 pin in u_tile_b (root gate) not held at 0)
	@! grep "^FAIL" $(CHECKS)/fail/flat_timing_scan.log | grep -v "^FAIL scan_en: " | grep -vF -- "$(GATE_CASE_FAULT)" \
	  || { echo "CHECKS-FAIL: faults beside the planted ones"; exit 1; }

# Constraints with a maximum delay that is not one period, which the bin's
# copy cannot move without a decision.
checks-fail-flat-timing-bin:
	@mkdir -p $(CHECKS)/fail
	@! scripts/sdc_at_period.py $(CASES)/flat_timing/bin.sdc $(CHECKS)/fail/bin.sdc --clock clk --period 938 \
	  > $(CHECKS)/fail/flat_timing_bin.log 2>&1
	$(call expect_failure,$(CHECKS)/fail/flat_timing_bin.log,line 3 bounds a path at 400$(comma) not one period of 833)

checks-fail-reset-x:
	@rm -rf $(CHECKS)/fail/reset_x && mkdir -p $(CHECKS)/fail/reset_x
	@cp -r rtl $(CHECKS)/fail/reset_x/rtl
	@patch -s -p1 -d $(CHECKS)/fail/reset_x < $(CASES)/reset_x/clear_flag_unreset.patch
	$(call reset_files,$(CHECKS)/fail/reset_x/rtl,$(CHECKS)/fail/reset_x/files.f)
	$(check_period)
	@! $(call checks_sim,$(CHECKS)/fail/reset_x/files.f,reset_x_tb,+period_ns=$(CHECK_PERIOD_NS)) \
	  > $(CHECKS)/fail/reset_x/run.log 2>&1
	@grep -E "^(FIGURE|FAULT|RESET X)" $(CHECKS)/fail/reset_x/run.log > $(CHECKS)/fail/reset_x.log
	$(call expect_failure,$(CHECKS)/fail/reset_x.log,FAULT stream_ready is unknown)
	$(call expect_failure,$(CHECKS)/fail/reset_x.log,RESET X FAIL)

checks-fail-scan-shift:
	@mkdir -p $(CHECKS)/fail/scan
	@! scripts/check_scan_chains scan_case $(CASES)/scan_shift/scan_case.v --chains 3 \
	  --out $(CHECKS)/fail/scan > $(CHECKS)/fail/scan_chains.log 2>&1
	$(call expect_failure,$(CHECKS)/fail/scan_chains.log,FAIL chain 1 mixes the clocks clk$(comma) ring_clk)
	$(call expect_failure,$(CHECKS)/fail/scan_chains.log,FAIL chain 2 holds 1001 flops$(comma) at most 1000)
	@! $(call checks_sim,$(CHECKS)/fail/scan/files.f,scan_shift_tb,) > $(CHECKS)/fail/scan/sim.log 2>&1
	@grep -E "^(chain|FIGURE|SCAN SHIFT)" $(CHECKS)/fail/scan/sim.log > $(CHECKS)/fail/scan_shift.log
	$(call expect_failure,$(CHECKS)/fail/scan_shift.log,chain 0: 3 flops$(comma) 529 mismatches)
	$(call expect_failure,$(CHECKS)/fail/scan_shift.log,SCAN SHIFT FAIL)

# Chain 0 leaves the request synchronizer's first stage for another register.
# The case also holds a reset synchronizer and spare cells, which must be
# listed as left out, and its chains shift cleanly.
checks-fail-scan-order:
	@mkdir -p $(CHECKS)/fail/scan_order
	@! scripts/check_scan_chains order_case $(CASES)/scan_order/order_case.v --chains 2 --ring-bits 1 \
	  --out $(CHECKS)/fail/scan_order > $(CHECKS)/fail/scan_order.log 2>&1
	$(call expect_failure,$(CHECKS)/fail/scan_order.log,FAIL chain 0 leaves the synchronizer stage u_ring_node.u_request_sync.first)
	$(call expect_failure,$(CHECKS)/fail/scan_order.log,for u_ring_node.acknowledge)
	$(call expect_failure,$(CHECKS)/fail/scan_order.log,left out in order_case: 3 spare cells by the prefix spare_)
	$(call expect_failure,$(CHECKS)/fail/scan_order.log,left out in order_case: u_reset.u_core_sync.stage[1])
	@! grep "^FAIL" $(CHECKS)/fail/scan_order.log | grep -v "^FAIL chain 0 leaves the synchronizer stage " \
	  || { echo "CHECKS-FAIL: faults beside the planted one"; exit 1; }
	@$(call checks_sim,$(CHECKS)/fail/scan_order/files.f,scan_shift_tb,) > $(CHECKS)/fail/scan_order/sim.log 2>&1
	@grep -qx "SCAN SHIFT PASS" $(CHECKS)/fail/scan_order/sim.log \
	  || { echo "CHECKS-FAIL: the order case does not shift cleanly"; exit 1; }

# The same bench with scan_en pulsed while a clock is high.
checks-fail-scan-enable: checks-fail-scan-order
	@! $(call checks_sim,$(CHECKS)/fail/scan_order/files.f,scan_shift_tb,+scan_en_while_clocking) \
	  > $(CHECKS)/fail/scan_order/enable.log 2>&1
	@grep -E "^(chain|FIGURE|SCAN SHIFT|ERROR)" $(CHECKS)/fail/scan_order/enable.log > $(CHECKS)/fail/scan_enable.log
	$(call expect_failure,$(CHECKS)/fail/scan_enable.log,after a shift clock moved)
	$(call expect_failure,$(CHECKS)/fail/scan_enable.log,FIGURE scan_shift_mismatches 0)
	$(call expect_failure,$(CHECKS)/fail/scan_enable.log,SCAN SHIFT FAIL)

# The gate case with the setup false path that the layout flow once put on
# scan_en, which leaves the flat script's scan_en bound with no path.
checks-fail-scan-bound:
	@mkdir -p $(CHECKS)/fail
	@! FLOW_SCAN_FREE=1 FLAT_TOP=gate_quad_case FLAT_CORNER=SS FLAT_CLOCK=clk FLAT_MACROS="fakeram_*" FLAT_INSERTION=0 \
	  FLAT_BLOCKS="u_tile_a $(CASES)/flat_timing/gates_block.spef u_tile_b $(CASES)/flat_timing/gates_block.spef" \
	  FLAT_LIBS="$(call check_libs,SS)" FLAT_NETLISTS="$(CASES)/flat_timing/gates_block.v $(CASES)/flat_timing/gates_top.v" \
	  FLAT_TOP_SPEF=$(CASES)/flat_timing/gates_top.spef FLAT_SDC=$(CASES)/flat_timing/gates.sdc \
	  sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(CHECKS)/fail/scan_bound.raw 2>&1
	@grep -E "^(FAIL scan_en|SCAN_EN_BOUND|FLAT)" $(CHECKS)/fail/scan_bound.raw > $(CHECKS)/fail/scan_bound.log
	$(call expect_failure,$(CHECKS)/fail/scan_bound.log,FAIL scan_en: no path of the bound into the gates in u_tile_a)
	$(call expect_failure,$(CHECKS)/fail/scan_bound.log,FAIL scan_en: no path of the bound into the clk flops in spine)

# Four toggle flops without a clock gate, as busy in the idle window as under
# load. Each flop clears from a port, since the timer drops the files'
# activity on a register loop that no input feeds.
POWER_CASE_FAULT := FAIL idle standard-cell power is 100.0% of full load$(comma) at most 15%
checks-fail-power:
	@mkdir -p $(CHECKS)/fail/power
	@for window in full idle; do \
	  scripts/vcd_to_saif.py power_case $(CASES)/power/counter.v --vcd $(CASES)/power/$$window.vcd \
	    --scope power_case_tb.dut --saif $(CHECKS)/fail/power/$$window.saif || exit 1; done
	@! POWER_TOP=power_case POWER_SCOPE=power_case_tb/dut POWER_BLOCKS="" \
	  POWER_WINDOWS="full $(CHECKS)/fail/power/full.saif idle $(CHECKS)/fail/power/idle.saif" \
	  POWER_LIBS="$(call check_libs,TT)" POWER_NETLISTS=$(CASES)/power/counter.v \
	  POWER_TOP_SPEF=$(CASES)/power/counter.spef POWER_SDC=$(CASES)/power/case.sdc \
	  sta -no_splash -threads 1 -exit scripts/power_windows.tcl > $(CHECKS)/fail/power/power.log 2>&1
	@grep -E "^(FIGURE|FAIL|NOTE|POWER) " $(CHECKS)/fail/power/power.log > $(CHECKS)/fail/power.log
	$(call expect_failure,$(CHECKS)/fail/power.log,$(POWER_CASE_FAULT))
	@! grep "^FAIL" $(CHECKS)/fail/power.log | grep -vF -- "$(POWER_CASE_FAULT)" \
	  || { echo "CHECKS-FAIL: faults beside the planted one"; exit 1; }

# An SRAM whose enable net the activity files do not carry, so its two pins
# there get only propagated activity. The pins share stays above 95% and the
# idle window has its clock stopped, so no other fault can fire.
SRAM_CASE_FAULT := SRAM pins carry no simulated activity
checks-fail-power-sram:
	@mkdir -p $(CHECKS)/fail/power_sram
	@for window in full idle; do \
	  scripts/vcd_to_saif.py power_sram_case $(CASES)/power/sram.v --vcd $(CASES)/power/sram_$$window.vcd \
	    --scope power_case_tb.dut --saif $(CHECKS)/fail/power_sram/$$window.saif || exit 1; done
	@! POWER_TOP=power_sram_case POWER_SCOPE=power_case_tb/dut POWER_BLOCKS="" \
	  POWER_WINDOWS="full $(CHECKS)/fail/power_sram/full.saif idle $(CHECKS)/fail/power_sram/idle.saif" \
	  POWER_LIBS="$(call check_libs,TT)" POWER_NETLISTS=$(CASES)/power/sram.v \
	  POWER_TOP_SPEF=$(CASES)/power/sram.spef POWER_SDC=$(CASES)/power/case.sdc \
	  sta -no_splash -threads 1 -exit scripts/power_windows.tcl > $(CHECKS)/fail/power_sram/power.log 2>&1
	@grep -E "^(FIGURE|FAIL|NOTE|POWER) " $(CHECKS)/fail/power_sram/power.log > $(CHECKS)/fail/power_sram.log
	$(call expect_failure,$(CHECKS)/fail/power_sram.log,FAIL full: 2 $(SRAM_CASE_FAULT)$(comma) u_sram/we_in first)
	$(call expect_failure,$(CHECKS)/fail/power_sram.log,FAIL idle: 2 $(SRAM_CASE_FAULT)$(comma) u_sram/we_in first)
	@! grep "^FAIL" $(CHECKS)/fail/power_sram.log | grep -vF -- "$(SRAM_CASE_FAULT)" \
	  || { echo "CHECKS-FAIL: faults beside the planted one"; exit 1; }

# A model that rounds a tie away from zero, in a copy.
checks-fail-model-test:
	@rm -rf $(CHECKS)/fail/model && mkdir -p $(CHECKS)/fail/model/model
	@cp model/dpe_model_pkg.sv $(CHECKS)/fail/model/model/
	@patch -s -p1 -d $(CHECKS)/fail/model < $(CASES)/model/tie_away_from_zero.patch
	@printf '%s\n' $(CHECKS)/fail/model/model/dpe_model_pkg.sv tb/dpe_model_tb.sv > $(CHECKS)/fail/model/files.f
	@! { $(call checks_sim,$(CHECKS)/fail/model/files.f,dpe_model_tb,) > $(CHECKS)/fail/model/run.log 2>&1 \
	  && $(call model_test_passed,$(CHECKS)/fail/model/run.log); }
	@grep -E "^(ERROR|model self-test|BENCH)" $(CHECKS)/fail/model/run.log > $(CHECKS)/fail/model.log
	$(call expect_failure,$(CHECKS)/fail/model.log,ERROR tie stays even: got 413e80c1$(comma) want 413e80c0)
	$(call expect_failure,$(CHECKS)/fail/model.log,BENCH FAIL)

# RING-SIDE COPIES AGAINST A CORE RESET
# A write to CONTROL of node 0 and one to SCRATCH of node 2, each overtaken by
# a core reset at a sweep of clk offsets, with a checker bound into every ring
# node. Releases 2.1 and 2.2 renew the copies from the core-side registers
# and fail it, so it stays out of make checks and is run on the fixed sources
# (CHECK_SOURCES=build/status with the fix's design file).
RING_COPY := $(CHECKS)/ring_copy
RING_COPY_FAIL := $(CHECKS)/fail/ring_copy

# $(call ring_copy_files,source folder,file list): the design file's RTL and
# SRAM models, taken from the source folder by name
define ring_copy_files
	@mkdir -p $(dir $(2))
	@python3 -c 'import json, os; d = json.load(open("$(CHECK_DESIGN)")); \
	  print("\n".join(["$(1)/model/" + os.path.basename(m["model"]) for m in d["macros"] if m.get("model")] \
	  + ["$(CELL_SEQ_MODEL)"] + ["$(1)/rtl/" + os.path.basename(f) for f in d["files"]] + ["tests/ring_copy_tb.sv"]))' > $(2)
endef

.PHONY: check-ring-copy checks-fail-ring-copy
check-ring-copy:
	$(check_period)
	$(call ring_copy_files,$(CHECK_SOURCES),$(RING_COPY)/files.f)
	@$(call checks_sim,$(RING_COPY)/files.f,ring_copy_tb,+period_ns=$(CHECK_PERIOD_NS)) > $(RING_COPY)/run.log 2>&1; \
	  status=$$?; grep -E "^(FIGURE|FAULT|RING COPY|ERROR)" $(RING_COPY)/run.log; \
	  [ $$status -eq 0 ] && grep -qx "RING COPY PASS" $(RING_COPY)/run.log

# Release 2.2 without the copy fix: the sources with eco/status/*.patch alone.
# The log keeps the first fault of each node and register.
checks-fail: checks-fail-ring-copy
checks-fail-ring-copy:
	@rm -rf $(RING_COPY_FAIL) && mkdir -p $(RING_COPY_FAIL)
	@cp -r rtl model tb $(RING_COPY_FAIL)/
	@for patch in $(sort $(wildcard eco/status/*.patch)); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(RING_COPY_FAIL) < $$patch || exit 1; done
	$(call ring_copy_files,$(RING_COPY_FAIL),$(RING_COPY_FAIL)/files.f)
	$(check_period)
	@! $(call checks_sim,$(RING_COPY_FAIL)/files.f,ring_copy_tb,+period_ns=$(CHECK_PERIOD_NS)) > $(RING_COPY_FAIL)/run.log 2>&1
	@awk '/^FAULT / { if (seen[$$2 " " $$3 " " $$4]++) next } /^(FIGURE|FAULT|RING COPY|ERROR)/' \
	  $(RING_COPY_FAIL)/run.log > $(CHECKS)/fail/ring_copy.log
	$(call expect_failure,$(CHECKS)/fail/ring_copy.log,FAULT node 0 CONTROL copy took 0x00)
	$(call expect_failure,$(CHECKS)/fail/ring_copy.log,FAULT node 2 SCRATCH copy took 0x00)
	$(call expect_failure,$(CHECKS)/fail/ring_copy.log,RING COPY FAIL)
	@! grep "^ERROR" $(CHECKS)/fail/ring_copy.log || { echo "CHECKS-FAIL: errors beside the copy faults"; exit 1; }
