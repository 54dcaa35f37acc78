# RELEASE 2.2 CHECKS AND HAND-OFF
# The Makefile includes this after its hand-off and release 2.2 fix stages,
# whose macros and folders it uses.
FIXED_TILE ?= $(BUILD)/dpe_tile_status
FIXED_QUAD ?= $(BUILD)/dpe_quad_status
CHECKS_STATUS := $(BUILD)/checks_status
COMPARE_STATUS := $(CHECKS_STATUS)/compare
SPARES_STATUS := $(CHECKS_STATUS)/spares
STATUS_LEVELS = dpe_tile:$(TILE):$(FIXED_TILE) dpe_quad:$(QUAD):$(FIXED_QUAD)

# Jobs of the sub-make that runs the checks, as make handoff runs them
STATUS_CHECK_JOBS ?= 5

# $(call each_status_level,command): the command once a level, with $$level,
# $$base and $$fixed set; fails after all levels if any failed
each_status_level = @for entry in $(STATUS_LEVELS); do level=$${entry%%:*}; fixed=$${entry\#\#*:}; \
  base=$${entry\#*:}; base=$${base%:*}; $(1) || status=1; done; exit $${status:-0}

.PHONY: checks-status check-base-digest-status check-layers-status check-nets-status spare-map-status handoff-status \
  checks-fail-layers checks-fail-nets checks-fail-spare-use checks-fail-status-trim checks-fail-copy-query

# SPARE MAP
# A spare that the fix connects is no longer spare. The map names the node
# that it serves, and the floorplan check reads a copy of the fixed DEF in
# which each used spare is renamed used_<name>, so that its distance is
# measured to the unused spare registers alone and a used one counts as logic.
spare-map-status:
	@mkdir -p $(SPARES_STATUS)
	$(call each_status_level,scripts/spare_map $$fixed/6_final.def --out $(SPARES_STATUS)/$$level.spares.csv \
	  --without-used $(SPARES_STATUS)/$$level.unused.def)

# OWN CHECKS
# The checks read the fixed layouts, the patched sources and the design file
# of the fix. Its placement is release 2.1's, so the floorplan figure comes
# from release 2.1's floorplan, the routed figure from the fixed layout, and
# the floorplan check reads the fixed layout as routed. The four-state run
# takes its RTL from the design file, which names the patched copy.
CHECK_STATUS_SETTINGS = CHECKS=$(CHECKS_STATUS) CHECK_TILE=$(FIXED_TILE) CHECK_QUAD=$(FIXED_QUAD) \
  CHECK_QUAD_RUN=dpe_quad_status CHECK_DESIGN=eco/status/design.json CHECK_SOURCES=$(STATUS) \
  CHECK_TILE_FLOORPLAN=$(TILE)/2_floorplan.def \
  CHECK_TILE_PLACED=$(SPARES_STATUS)/dpe_tile.unused.def CHECK_QUAD_PLACED=$(SPARES_STATUS)/dpe_quad.unused.def \
  CHECK_QUAD_LEFS="$(CELL_LEFS) $(FIXED_TILE)/dpe_tile.lef" \
  MODEL_TEST_FILES="$(STATUS)/model/dpe_model_pkg.sv $(STATUS)/tb/dpe_model_tb.sv" \
  SRAM_MODELS="$(STATUS)/model/fakeram_256x64.sv $(STATUS)/model/fakeram_256x128.sv"

# make signoff, whose handoff-status already runs the flat timing and power
# checks, sets STATUS_CHECK_TARGETS to the others.
STATUS_CHECK_TARGETS ?= checks

# The copy test runs on the fixed sources only (scripts/checks.mk).
checks-status: status-sources spare-map-status
	@$(MAKE) --no-print-directory --keep-going -j $(STATUS_CHECK_JOBS) $(CHECK_STATUS_SETTINGS) $(STATUS_CHECK_TARGETS) \
	  check-ring-copy; status=$$?; \
	  if [ -e $(CHECKS_STATUS)/reset_x/files.f ] && grep -q "^rtl/" $(CHECKS_STATUS)/reset_x/files.f; then \
	    echo "FAIL the four-state run read rtl/, not the patched copy"; status=1; fi; \
	  [ $$status -eq 0 ] && echo "CHECKS PASS on the fixed layouts" || { echo "CHECKS FAIL on the fixed layouts"; exit 1; }

# COMPARISONS WITH RELEASE 2.1
# A fixed level has no digest of its own: its base layers must still match
# release 2.1's, and the quad's digest covers the tiles' base layers in its GDS.
check-base-digest-status:
	$(call each_status_level,scripts/base_digest compare $$fixed/6_final.def $$fixed/6_final.gds \
	  signoff/$$level.base_layers)

check-layers-status:
	@mkdir -p $(COMPARE_STATUS)
	$(call each_status_level,scripts/compare_layers $$base/6_final.gds $$fixed/6_final.gds --top $$level \
	  --out $(COMPARE_STATUS)/$$level.layers.txt)

check-nets-status:
	@mkdir -p $(COMPARE_STATUS)
	$(call each_status_level,scripts/compare_nets $$base/6_final.def $$fixed/6_final.def \
	  --out $(COMPARE_STATUS)/$$level.nets.csv)

# HAND-OFF
# The Makefile's macros make the set, with the hand-off and plain SDC folders
# pointed at the fixed levels' own. handoff_level takes the plain constraints
# by level name, so copies of the fixed levels' ones stand under release
# 2.1's names in a folder of their own.
HANDOFF_STATUS := $(BUILD)/handoff_status
PLAIN_STATUS := $(BUILD)/plain_sdc_status

plain_design_dpe_tile_status := PLAIN_TOP=dpe_tile PLAIN_LEFS="$(CELL_LEFS) $(SRAM_LEFS)" \
  PLAIN_NETLIST=$(FIXED_TILE)/6_final.v PLAIN_SPEF=$(FIXED_TILE)/6_final.spef PLAIN_LIBS_SS="$(CELL_LIBS) $(SRAM_LIBS)" \
  PLAIN_LIBS_TT="$(call corner_libs,TT) $(SRAM_LIBS)" PLAIN_LIBS_FF="$(FAST_CELL_LIBS) $(SRAM_LIBS)"
plain_design_dpe_quad_status := PLAIN_TOP=dpe_quad PLAIN_LEFS="$(CELL_LEFS) $(FIXED_TILE)/dpe_tile.lef" \
  PLAIN_NETLIST=$(FIXED_QUAD)/6_final.v PLAIN_SPEF=$(FIXED_QUAD)/6_final.spef \
  PLAIN_LIBS_SS="$(CELL_LIBS) $(FIXED_TILE)/dpe_tile_ss.lib" PLAIN_LIBS_TT="$(call corner_libs,TT) $(FIXED_TILE)/dpe_tile_tt.lib" \
  PLAIN_LIBS_FF="$(FAST_CELL_LIBS) $(FIXED_TILE)/dpe_tile_ff.lib"
plain_inputs_dpe_tile_status := $(FIXED_TILE)/6_final.odb
plain_inputs_dpe_quad_status := $(FIXED_QUAD)/6_final.odb $(FIXED_TILE)/dpe_tile.lef $(FIXED_TILE)/dpe_tile_ss.lib \
  $(FIXED_TILE)/dpe_tile_tt.lib $(FIXED_TILE)/dpe_tile_ff.lib
$(foreach level,dpe_tile dpe_quad,$(foreach mode,$(MODES),$(eval $(call plain_sdc,$(level)_status,$(mode),$(level)))))

# $(call plain_status_copy,level,mode)
define plain_status_copy
$(PLAIN_STATUS)/$(1).$(2).sdc: $(PLAIN)/$(1)_status.$(2).sdc
	@mkdir -p $(PLAIN_STATUS)
	cp $$< $$@
endef
$(foreach level,dpe_tile dpe_quad,$(foreach mode,$(MODES),$(eval $(call plain_status_copy,$(level),$(mode)))))

PLAIN_STATUS_SDCS := $(foreach level,dpe_tile dpe_quad,$(foreach mode,$(MODES),$(PLAIN_STATUS)/$(level).$(mode).sdc))
PLAIN_STATUS_COMPARES := $(foreach level,dpe_tile dpe_quad,$(foreach mode,$(MODES),$(PLAIN)/$(level)_status.$(mode).compare.txt))
FIXED_VIEWS := $(addprefix $(FIXED_TILE)/,6_final.odb 6_final.gds dpe_tile.lef dpe_tile_ss.lib dpe_tile_tt.lib dpe_tile_ff.lib) \
  $(addprefix $(FIXED_QUAD)/,6_final.odb 6_final.gds dpe_quad.lef dpe_quad_ss.lib dpe_quad_tt.lib dpe_quad_ff.lib)

handoff-status: private HANDOFF := $(HANDOFF_STATUS)
handoff-status: private PLAIN := $(PLAIN_STATUS)
handoff-status: status-sources $(FIXED_VIEWS) $(PLAIN_STATUS_SDCS) $(PLAIN_STATUS_COMPARES) check-layers-status
	@rm -rf $(HANDOFF)
	$(call handoff_level,dpe_tile,$(FIXED_TILE))
	$(call handoff_level,dpe_quad,$(FIXED_QUAD))
	$(call handoff_spares,dpe_tile,$(FIXED_TILE))
	$(call handoff_spares,dpe_quad,$(FIXED_QUAD))
	@mkdir -p $(HANDOFF)/reports
	@for compare in $(PLAIN_STATUS_COMPARES); do \
	  cp $$compare $(HANDOFF)/reports/sdc_$$(basename $$compare | sed 's/_status\././'); done
	cp $(COMPARE_STATUS)/dpe_tile.layers.txt $(COMPARE_STATUS)/dpe_quad.layers.txt $(HANDOFF)/reports/
	$(MAKE) --no-print-directory -j $(STATUS_CHECK_JOBS) $(CHECK_STATUS_SETTINGS) check-flat-timing check-flat-timing-938 \
	  check-power CHECK_REPORTS=$(HANDOFF)/reports
	@cd $(HANDOFF) && find . -type f ! -name manifest.txt | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do \
	  echo "$$file $$(stat -c %s "$$file") $$(sha256sum "$$file" | cut -d' ' -f1)"; done > manifest.txt
	@echo "hand-off: $$(wc -l < $(HANDOFF)/manifest.txt) files in $(HANDOFF), listed in manifest.txt"

# EACH CHECK ON ITS BAD INPUT
checks-fail: checks-fail-layers checks-fail-nets checks-fail-spare-use checks-fail-status-trim checks-fail-copy-query

# The routed tile with one box added on M2, which a fix may draw, and one on
# M5, which it may not. Only M5 may fail.
LAYERS_FAIL = $(CHECKS)/fail/layers
checks-fail-layers:
	@rm -rf $(LAYERS_FAIL) && mkdir -p $(LAYERS_FAIL)
	python3 $(CASES)/compare_layers/add_shapes.py $(CHECK_TILE)/6_final.gds $(LAYERS_FAIL)/planted.gds \
	  20/0:1000,1000,2000,1072 50/0:1000,3000,2000,3096
	@! scripts/compare_layers $(CHECK_TILE)/6_final.gds $(LAYERS_FAIL)/planted.gds --top dpe_tile \
	  > $(CHECKS)/fail/layers.log 2>&1
	$(call expect_failure,$(CHECKS)/fail/layers.log,FAIL layer 50/0 M5 drawing differs (1 shape added$(comma) 0 removed$(comma) in dpe_tile))
	$(call expect_failure,$(CHECKS)/fail/layers.log,LAYERS FAIL dpe_tile: 2 layers changed$(comma) 1 of them outside M1 to M4)
	@awk '$$1 == "20/0" && $$6 == 1 && $$7 == 0 { found = 1 } END { exit !found }' $(CHECKS)/fail/layers.log \
	  || { echo "CHECKS-FAIL: the M2 box is not listed"; exit 1; }
	@! grep "^FAIL" $(CHECKS)/fail/layers.log | grep -v "^FAIL layer 50/0 " \
	  || { echo "CHECKS-FAIL: faults beside the planted one"; exit 1; }

# A clock net moved at a via and a new stripe on VSS. A clock net cut into
# more pieces and a held net written as fixed wiring have the same wires, and
# must not be listed.
checks-fail-nets:
	@mkdir -p $(CHECKS)/fail
	@! scripts/compare_nets $(CASES)/compare_nets/base.def $(CASES)/compare_nets/fixed.def \
	  --out $(CHECKS)/fail/nets.csv > $(CHECKS)/fail/nets.log 2>&1
	$(call expect_failure,$(CHECKS)/fail/nets.log,FAIL clock net clknet_leaf_0: wiring changed)
	$(call expect_failure,$(CHECKS)/fail/nets.log,FAIL power net VSS: wiring changed)
	$(call expect_failure,$(CHECKS)/fail/nets.log,new_next (signal): new$(comma) pins added spare_0_nand2_0/Y)
	$(call expect_failure,$(CHECKS)/fail/nets.log,NETS FAIL)
	@! grep -E "^(_0042_|held) " $(CHECKS)/fail/nets.log || { echo "CHECKS-FAIL: unchanged wiring listed"; exit 1; }
	@[ "$$(grep -c "^FAIL" $(CHECKS)/fail/nets.log)" = 2 ] || { echo "CHECKS-FAIL: faults beside the planted ones"; exit 1; }

# A used NOR2 that drives a loader register, beside a used NAND2 of the ring
# node that shares its tie net. Only the NOR2 may fail.
checks-fail-spare-use:
	@mkdir -p $(CHECKS)/fail
	@! scripts/spare_map $(CASES)/spare_map/used.def --out $(CHECKS)/fail/spare_use.csv > $(CHECKS)/fail/spare_use.log 2>&1
	$(call expect_failure,$(CHECKS)/fail/spare_use.log,FAIL spare_0_nor2_0 is used$(comma) but its nets reach no cell of a ring node)
	$(call expect_failure,$(CHECKS)/fail/spare_use.log,used spare_0_nand2_0 (NAND2x1_ASAP7_75t_R) by nodes 1 to 4)
	$(call expect_failure,$(CHECKS)/fail/spare_use.log,used spare_0_tielo_0 (TIELOx1_ASAP7_75t_R) by nodes 1 to 4)
	@! grep "^FAIL" $(CHECKS)/fail/spare_use.log | grep -v "^FAIL spare_0_nor2_0 " \
	  || { echo "CHECKS-FAIL: faults beside the planted one"; exit 1; }

# A stub that climbs to M5 on its way to the lost pin may not be cut; one
# that stays on M2 is cut back to its junction.
checks-fail-status-trim:
	@mkdir -p $(CHECKS)/fail
	python3 flow/status_trim.py $(CASES)/status_trim/case.def $(CASES)/status_trim/low.txt $(CHECKS)/fail/trim_low.def
	@! python3 flow/status_trim.py $(CASES)/status_trim/case.def $(CASES)/status_trim/high.txt \
	  $(CHECKS)/fail/trim_high.def > $(CHECKS)/fail/status_trim.log 2>&1
	$(call expect_failure,$(CHECKS)/fail/status_trim.log,status trim: FAIL high_stub: the stub reaches M5)

# The copy enables without the core reset term, on release 2.1's routed tile:
# no copy gate can take them.
checks-fail-copy-query: $(CHECK_TILE)/6_final.v $(CHECK_TILE)/6_final.def
	@mkdir -p $(CHECKS)/fail
	@! python3 flow/copy_query.py $(CHECK_TILE)/6_final.v $(CHECK_TILE)/6_final.def u_ring_node \
	  $(CASES)/copy_query/no_reset_term.txt /dev/null $(CHECKS)/fail/copy_plan.tcl $(CHECKS)/fail/copy_query.txt \
	  $(CELL_LIBS) > $(CHECKS)/fail/copy_query.log 2>&1
	$(call expect_failure,$(CHECKS)/fail/copy_query.log,pin A2 needs a net of a function that neither the recipe nor the write value gives)
