PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_HELPER_DIR ?= /opt/signoff
THREADS ?= 8
BUILD ?= build
STAMPS := $(BUILD)/stamps

.PHONY: all tile quad ci ci-tile clean
all: tile quad

include tools/tools.mk
include scripts/checks.mk

# KIT
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
THRESHOLDS := R L SL
corner_libs = $(foreach vt,$(THRESHOLDS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
CELL_LIBS := $(call corner_libs,SS)
FAST_CELL_LIBS := $(call corner_libs,FF)
SRAM_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib
CELL_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,$(THRESHOLDS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram_256x128.lef
SRAMS := fakeram_256x64 fakeram_256x128

# Weak cells are barred to ease routing, as in the kit's own flow, and so are
# flops without a scan twin and latches. Scan flops stay out of synthesis
# only, since the floorplan swaps them in.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF*

# INPUT STAMPS
# A stage runs again only when the content of its inputs changes, not their
# dates: each stamp holds the sums of the inputs and the settings, and is
# rewritten only when these differ.
define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

FORCE:

# GDS
# KLayout merges the cells' layouts into the routed DEF, with the platform's
# layer map; SRAMs have no layout in the kit and stay empty.
CELL_GDS := $(foreach vt,$(THRESHOLDS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream
	@echo "$(1): GDS"
	@STREAM_TOP=$(1) STREAM_DEF=$(2) STREAM_GDS=$(3) STREAM_LEFS="$(4)" STREAM_CELLS="$(5)" \
	  STREAM_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt STREAM_EMPTY='^fakeram_' \
	  klayout -b -r flow/stream.py > $(dir $(3))logs/stream.log 2>&1 \
	  || { tail -20 $(dir $(3))logs/stream.log; rm -f $(3); exit 1; }
	@tail -1 $(dir $(3))logs/stream.log
endef

# PICTURES
# OpenROAD's viewer draws a stage from its DEF.
define picture
	@echo "picture of $(1)"
	@QT_QPA_PLATFORM=offscreen LEF_FILES="$(3)" PICTURE_DEF=$(1) PICTURE=$(basename $(2)) PICTURE_PIXELS=$(4) $(5) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(basename $(2)).log 2>&1 \
	  || { tail -20 $(basename $(2)).log; exit 1; }
endef

# TILE
TILE := $(BUILD)/dpe_tile
TILE_RTL := rtl/dpe_tile.sv $(wildcard rtl/tile_*.sv) rtl/check_arm.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
  rtl/sram_256x64.sv rtl/sram_256x128.sv
TILE_SDC := constraints/dpe_tile.func.sdc
TILE_FLOW := flow/common.tcl flow/checks.tcl flow/dpe_tile/setup.tcl $(PNR_HOOKS) $(TILE_SDC)
TILE_ENV := LEF_FILES="$(CELL_LEFS) $(SRAM_LEFS)" LIB_FILES="$(CELL_LIBS) $(SRAM_LIBS)" SDC_FILE=$(TILE_SDC) FLOW_SCAN_FREE=1
TILE_CORNERS := $(TILE_ENV) FAST_LIB_FILES="$(FAST_CELL_LIBS) $(SRAM_LIBS)"
SCAN_OUTPUTS := scan_out

# Synthesis reads the functional constraints with scan_en free and, ahead of
# the scan swap, without the shift mode's bound that the layout flow builds
# the scan enable tree to.
$(TILE)/1_synth.v $(QUAD)/1_synth.v: export FLOW_SCAN_FREE := 1
$(TILE)/1_synth.v $(QUAD)/1_synth.v: export FLOW_SYNTHESIS := 1

$(eval $(call stamp,tile-synth,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl,$(SYNTH_EFFORT) $(SYNTH_GATE_BITS) $(SYNTH_DONT_USE)))
$(TILE)/1_synth.v: $(STAMPS)/tile-synth
	$(call synthesize,dpe_tile,$(TILE)/synth,$(TILE_RTL),,$(TILE_SDC),$(CELL_LIBS) $(SRAM_LIBS))
	$(call reference,dpe_tile,$(TILE)/synth,$(TILE_RTL),,$(CELL_LIBS) $(SRAM_LIBS),$(SCAN_OUTPUTS))
	@cp $(TILE)/synth/dpe_tile.v $@

$(eval $(call stamp,tile-floorplan,$(TILE)/1_synth.v $(TILE_FLOW) flow/floorplan.tcl flow/scan.tcl \
  flow/pins.tcl flow/spares.tcl flow/dpe_tile/floorplan.tcl,$(DONT_USE_CELLS)))
$(TILE)/2_floorplan.odb: $(STAMPS)/tile-floorplan
	$(call pnr,dpe_tile,flow/floorplan.tcl,2_floorplan,$(TILE_ENV) NETLIST=$(TILE)/1_synth.v)

$(eval $(call stamp,tile-stitch,$(TILE)/2_floorplan.odb $(TILE_FLOW) flow/stitch.tcl flow/scan.tcl,$(DONT_USE_CELLS)))
$(TILE)/3_1_stitch.odb: $(STAMPS)/tile-stitch
	$(call pnr,dpe_tile,flow/stitch.tcl,3_1_stitch,$(TILE_ENV))

$(eval $(call stamp,tile-global,$(TILE)/3_1_stitch.odb $(TILE_FLOW) flow/global_place.tcl,$(DONT_USE_CELLS)))
$(TILE)/3_2_global.odb: $(STAMPS)/tile-global
	$(call pnr,dpe_tile,flow/global_place.tcl,3_2_global,$(TILE_ENV))

$(eval $(call stamp,tile-place,$(TILE)/3_2_global.odb $(TILE_FLOW) flow/place.tcl,$(DONT_USE_CELLS)))
$(TILE)/3_3_place.odb: $(STAMPS)/tile-place
	$(call pnr,dpe_tile,flow/place.tcl,3_3_place,$(TILE_ENV))

# From the clock tree on, hold is repaired at the fast corner as well.
$(eval $(call stamp,tile-cts,$(TILE)/3_3_place.odb $(TILE_FLOW) flow/cts.tcl flow/dpe_tile/clock.tcl,$(DONT_USE_CELLS)))
$(TILE)/4_cts.odb: $(STAMPS)/tile-cts
	$(call pnr,dpe_tile,flow/cts.tcl,4_cts,$(TILE_CORNERS))

$(eval $(call stamp,tile-grt,$(TILE)/4_cts.odb $(TILE_FLOW) flow/global_route.tcl,$(DONT_USE_CELLS)))
$(TILE)/5_1_grt.odb: $(STAMPS)/tile-grt
	$(call pnr,dpe_tile,flow/global_route.tcl,5_1_grt,$(TILE_CORNERS))

$(eval $(call stamp,tile-route,$(TILE)/5_1_grt.odb $(TILE_FLOW) flow/detail_route.tcl,$(DONT_USE_CELLS)))
$(TILE)/5_2_route.odb: $(STAMPS)/tile-route
	$(call pnr,dpe_tile,flow/detail_route.tcl,5_2_route,$(TILE_CORNERS))

# The ECO stage makes the block's edits on the routed design, in its own
# file (flow/BLOCK/eco.tcl), and saves them as a database of their own.
$(eval $(call stamp,tile-eco,$(TILE)/5_2_route.odb $(TILE_FLOW) flow/eco.tcl flow/dpe_tile/eco.tcl,$(DONT_USE_CELLS)))
$(TILE)/5_3_eco.odb: $(STAMPS)/tile-eco
	$(call pnr,dpe_tile,flow/eco.tcl,5_3_eco,$(TILE_CORNERS))

$(eval $(call stamp,tile-final,$(TILE)/5_3_eco.odb $(TILE_FLOW) flow/finish.tcl,$(DONT_USE_CELLS)))
$(TILE)/6_final.odb: $(STAMPS)/tile-final
	$(call pnr,dpe_tile,flow/finish.tcl,6_final,$(TILE_CORNERS))

$(TILE)/6_final.gds: $(TILE)/6_final.odb flow/stream.py
	$(call stream,dpe_tile,$(TILE)/6_final.def,$@,$(CELL_LEFS) $(SRAM_LEFS),$(CELL_GDS))

# ABSTRACTS
# The quad sees the routed tile through its outline and pins and one timing
# view for each corner. Each view is written in a session of its own, from
# the functional constraints less their set_driving_cell lines, since the
# model would add a clock driver's delay to every arc. The SRAMs have one
# view for all corners.
$(eval $(call stamp,tile-lef,$(TILE)/6_final.odb flow/common.tcl flow/abstract.tcl flow/dpe_tile/setup.tcl))
$(TILE)/dpe_tile.lef: $(STAMPS)/tile-lef
	$(call pnr,dpe_tile,flow/abstract.tcl,abstract,LEF_FILES="$(CELL_LEFS) $(SRAM_LEFS)" ABSTRACT_STAGE=6_final)

$(TILE)/views/dpe_tile.view.sdc: $(TILE_SDC)
	@mkdir -p $(dir $@)
	@sed '/set_driving_cell/d' $< > $@

define tile_view
$(eval $(call stamp,tile-view-$(1),$(TILE)/6_final.odb $(TILE)/views/dpe_tile.view.sdc $(TILE_FLOW) flow/timing_view.tcl,$(DONT_USE_CELLS)))
$(TILE)/dpe_tile_$(1).lib: $(STAMPS)/tile-view-$(1)
	$$(call pnr,dpe_tile,flow/timing_view.tcl,view_$(1),LEF_FILES="$(CELL_LEFS) $(SRAM_LEFS)" \
	  LIB_FILES="$(call corner_libs,$(2)) $(SRAM_LIBS)" SDC_FILE=$(TILE)/views/dpe_tile.view.sdc TILE_VIEWS=1 FLOW_SCAN_FREE=1 \
	  VIEW_STAGE=6_final VIEW_CORNER=$(1))
endef
$(eval $(call tile_view,ss,SS))
$(eval $(call tile_view,tt,TT))
$(eval $(call tile_view,ff,FF))

$(eval $(call stamp,tile-equivalence,$(TILE)/3_2_global.odb $(TILE)/1_synth.v $(EQUIV_JOB) tools/strip_ports.py))
$(TILE)/equivalence/report.json: $(STAMPS)/tile-equivalence
	$(call equivalence,dpe_tile,$(TILE)/equivalence,$(TILE)/synth,$(TILE)/3_2_global.v,$(TILE)/synth/hints,$(CELL_LIBS) $(SRAM_LIBS),$(SCAN_OUTPUTS))

# The routed netlist is proved the same way, outside CI.
$(eval $(call stamp,tile-equivalence-final,$(TILE)/6_final.odb $(TILE)/1_synth.v $(EQUIV_JOB) tools/strip_ports.py))
$(TILE)/equivalence_final/report.json: $(STAMPS)/tile-equivalence-final
	$(call equivalence,dpe_tile,$(TILE)/equivalence_final,$(TILE)/synth,$(TILE)/6_final.v,$(TILE)/synth/hints,$(CELL_LIBS) $(SRAM_LIBS),$(SCAN_OUTPUTS))

$(TILE)/reports/3_3_place.png: $(TILE)/3_3_place.odb
	$(call picture,$(TILE)/3_3_place.def,$@,$(CELL_LEFS) $(SRAM_LEFS),1000)

$(TILE)/reports/6_final.png: $(TILE)/6_final.odb
	$(call picture,$(TILE)/6_final.def,$@,$(CELL_LEFS) $(SRAM_LEFS),1000)

.PHONY: tile-synth tile-floorplan tile-stitch tile-global tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-gds tile-abstract tile-equivalence tile-equivalence-final tile-picture
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-stitch: $(TILE)/3_1_stitch.odb
tile-global: $(TILE)/3_2_global.odb
tile-place: $(TILE)/3_3_place.odb
tile-cts: $(TILE)/4_cts.odb
tile-grt: $(TILE)/5_1_grt.odb
tile-route: $(TILE)/5_2_route.odb
tile-eco: $(TILE)/5_3_eco.odb
tile-final: $(TILE)/6_final.odb
tile-gds: $(TILE)/6_final.gds
tile-abstract: $(TILE)/dpe_tile.lef $(TILE)/dpe_tile_ss.lib $(TILE)/dpe_tile_tt.lib $(TILE)/dpe_tile_ff.lib
tile-equivalence: $(TILE)/equivalence/report.json
tile-equivalence-final: $(TILE)/equivalence_final/report.json
tile-picture: $(TILE)/reports/3_3_place.png $(TILE)/reports/6_final.png
tile: tile-gds tile-abstract tile-picture

# QUAD
# The tiles are hardened blocks, read as their abstract and timing view.
QUAD := $(BUILD)/dpe_quad
QUAD_RTL := $(filter-out rtl/dpe_tile.sv,$(wildcard rtl/*.sv))
QUAD_SDC := constraints/dpe_quad.func.sdc
QUAD_FLOW := flow/common.tcl flow/checks.tcl flow/dpe_quad/setup.tcl $(PNR_HOOKS) $(QUAD_SDC)
QUAD_ENV := LEF_FILES="$(CELL_LEFS) $(TILE)/dpe_tile.lef" LIB_FILES="$(CELL_LIBS) $(TILE)/dpe_tile_ss.lib" SDC_FILE=$(QUAD_SDC) FLOW_SCAN_FREE=1
QUAD_CORNERS := $(QUAD_ENV) FAST_LIB_FILES="$(FAST_CELL_LIBS) $(TILE)/dpe_tile_ff.lib"
QUAD_STATUS_ENV := LEF_FILES="$(CELL_LEFS) $(BUILD)/dpe_tile_status/dpe_tile.lef" \
  LIB_FILES="$(CELL_LIBS) $(BUILD)/dpe_tile_status/dpe_tile_ss.lib" SDC_FILE=$(QUAD_SDC) FLOW_SCAN_FREE=1
QUAD_STATUS_CORNERS := $(QUAD_STATUS_ENV) FAST_LIB_FILES="$(FAST_CELL_LIBS) $(BUILD)/dpe_tile_status/dpe_tile_ff.lib"

$(eval $(call stamp,quad-synth,$(QUAD_RTL) $(QUAD_SDC) $(TILE)/dpe_tile_ss.lib tools/synth.tcl,$(SYNTH_EFFORT) $(SYNTH_GATE_BITS) $(SYNTH_DONT_USE)))
$(QUAD)/1_synth.v: $(STAMPS)/quad-synth
	$(call synthesize,dpe_quad,$(QUAD)/synth,$(QUAD_RTL),,$(QUAD_SDC),$(CELL_LIBS) $(TILE)/dpe_tile_ss.lib)
	@cp $(QUAD)/synth/dpe_quad.v $@

$(eval $(call stamp,quad-floorplan,$(QUAD)/1_synth.v $(TILE)/dpe_tile.lef $(QUAD_FLOW) flow/floorplan.tcl \
  flow/scan.tcl flow/pins.tcl flow/spares.tcl flow/dpe_quad/floorplan.tcl,$(DONT_USE_CELLS)))
$(QUAD)/2_floorplan.odb: $(STAMPS)/quad-floorplan
	$(call pnr,dpe_quad,flow/floorplan.tcl,2_floorplan,$(QUAD_ENV) NETLIST=$(QUAD)/1_synth.v)

$(eval $(call stamp,quad-stitch,$(QUAD)/2_floorplan.odb $(QUAD_FLOW) flow/stitch.tcl flow/scan.tcl,$(DONT_USE_CELLS)))
$(QUAD)/3_1_stitch.odb: $(STAMPS)/quad-stitch
	$(call pnr,dpe_quad,flow/stitch.tcl,3_1_stitch,$(QUAD_ENV))

$(eval $(call stamp,quad-global,$(QUAD)/3_1_stitch.odb $(QUAD_FLOW) flow/global_place.tcl,$(DONT_USE_CELLS)))
$(QUAD)/3_2_global.odb: $(STAMPS)/quad-global
	$(call pnr,dpe_quad,flow/global_place.tcl,3_2_global,$(QUAD_ENV))

$(eval $(call stamp,quad-place,$(QUAD)/3_2_global.odb $(QUAD_FLOW) flow/place.tcl,$(DONT_USE_CELLS)))
$(QUAD)/3_3_place.odb: $(STAMPS)/quad-place
	$(call pnr,dpe_quad,flow/place.tcl,3_3_place,$(QUAD_ENV))

$(eval $(call stamp,quad-cts,$(QUAD)/3_3_place.odb $(TILE)/dpe_tile_ff.lib $(QUAD_FLOW) flow/cts.tcl flow/dpe_quad/clock.tcl flow/dpe_quad/balance.tcl,$(DONT_USE_CELLS)))
$(QUAD)/4_cts.odb: $(STAMPS)/quad-cts
	$(call pnr,dpe_quad,flow/cts.tcl,4_cts,$(QUAD_CORNERS))

$(eval $(call stamp,quad-grt,$(QUAD)/4_cts.odb $(QUAD_FLOW) flow/global_route.tcl,$(DONT_USE_CELLS)))
$(QUAD)/5_1_grt.odb: $(STAMPS)/quad-grt
	$(call pnr,dpe_quad,flow/global_route.tcl,5_1_grt,$(QUAD_CORNERS))

$(eval $(call stamp,quad-route,$(QUAD)/5_1_grt.odb $(TILE)/dpe_tile_ff.lib $(QUAD_FLOW) flow/detail_route.tcl,$(DONT_USE_CELLS)))
$(QUAD)/5_2_route.odb: $(STAMPS)/quad-route
	$(call pnr,dpe_quad,flow/detail_route.tcl,5_2_route,$(QUAD_CORNERS))

$(eval $(call stamp,quad-eco,$(QUAD)/5_2_route.odb $(TILE)/dpe_tile_ff.lib $(QUAD_FLOW) flow/eco.tcl flow/dpe_quad/eco.tcl \
  flow/dpe_quad/balance.tcl,$(DONT_USE_CELLS)))
$(QUAD)/5_3_eco.odb: $(STAMPS)/quad-eco
	$(call pnr,dpe_quad,flow/eco.tcl,5_3_eco,$(QUAD_CORNERS))

$(eval $(call stamp,quad-final,$(QUAD)/5_3_eco.odb $(QUAD_FLOW) flow/finish.tcl,$(DONT_USE_CELLS)))
$(QUAD)/6_final.odb: $(STAMPS)/quad-final
	$(call pnr,dpe_quad,flow/finish.tcl,6_final,$(QUAD_CORNERS))

# The quad's own abstract and timing views, for chip integration, made as
# the tile's are, with the tiles read through their views of the same corner.
$(eval $(call stamp,quad-lef,$(QUAD)/6_final.odb flow/common.tcl flow/abstract.tcl flow/dpe_quad/setup.tcl))
$(QUAD)/dpe_quad.lef: $(STAMPS)/quad-lef
	$(call pnr,dpe_quad,flow/abstract.tcl,abstract,LEF_FILES="$(CELL_LEFS) $(TILE)/dpe_tile.lef" ABSTRACT_STAGE=6_final)

$(QUAD)/views/dpe_quad.view.sdc: $(QUAD_SDC)
	@mkdir -p $(dir $@)
	@sed '/set_driving_cell/d' $< > $@

define quad_view
$(eval $(call stamp,quad-view-$(1),$(QUAD)/6_final.odb $(QUAD)/views/dpe_quad.view.sdc $(TILE)/dpe_tile_$(1).lib $(QUAD_FLOW) flow/timing_view.tcl,$(DONT_USE_CELLS)))
$(QUAD)/dpe_quad_$(1).lib: $(STAMPS)/quad-view-$(1)
	$$(call pnr,dpe_quad,flow/timing_view.tcl,view_$(1),LEF_FILES="$(CELL_LEFS) $(TILE)/dpe_tile.lef" \
	  LIB_FILES="$(call corner_libs,$(2)) $(TILE)/dpe_tile_$(1).lib" SDC_FILE=$(QUAD)/views/dpe_quad.view.sdc FLOW_SCAN_FREE=1 \
	  VIEW_STAGE=6_final VIEW_CORNER=$(1))
endef
$(eval $(call quad_view,ss,SS))
$(eval $(call quad_view,tt,TT))
$(eval $(call quad_view,ff,FF))

.PHONY: quad-abstract
quad-abstract: $(QUAD)/dpe_quad.lef $(QUAD)/dpe_quad_ss.lib $(QUAD)/dpe_quad_tt.lib $(QUAD)/dpe_quad_ff.lib

# The tiles' layouts go into the quad's GDS in place of their abstracts.
$(QUAD)/6_final.gds: $(QUAD)/6_final.odb $(TILE)/6_final.gds flow/stream.py
	$(call stream,dpe_quad,$(QUAD)/6_final.def,$@,$(CELL_LEFS) $(TILE)/dpe_tile.lef,$(CELL_GDS) $(TILE)/6_final.gds)

$(QUAD)/reports/3_3_place.png: $(QUAD)/3_3_place.odb
	$(call picture,$(QUAD)/3_3_place.def,$@,$(CELL_LEFS) $(TILE)/dpe_tile.lef,2400)

$(QUAD)/reports/6_final.png: $(QUAD)/6_final.odb
	$(call picture,$(QUAD)/6_final.def,$@,$(CELL_LEFS) $(TILE)/dpe_tile.lef,2400)

.PHONY: quad-synth quad-floorplan quad-stitch quad-global quad-place quad-cts quad-grt quad-route quad-eco quad-final quad-gds quad-picture
quad-synth: $(QUAD)/1_synth.v
quad-floorplan: $(QUAD)/2_floorplan.odb
quad-stitch: $(QUAD)/3_1_stitch.odb
quad-global: $(QUAD)/3_2_global.odb
quad-place: $(QUAD)/3_3_place.odb
quad-cts: $(QUAD)/4_cts.odb
quad-grt: $(QUAD)/5_1_grt.odb
quad-route: $(QUAD)/5_2_route.odb
quad-eco: $(QUAD)/5_3_eco.odb
quad-final: $(QUAD)/6_final.odb
quad-gds: $(QUAD)/6_final.gds
quad-picture: $(QUAD)/reports/3_3_place.png $(QUAD)/reports/6_final.png
quad: quad-gds quad-picture

lower = $(shell echo $(1) | tr A-Z a-z)

# HAND-OFF
# The views that chip integration takes, for each level: GDS, LEF, Liberty
# at each corner, the routed netlist, its parasitics and the constraints of
# each mode, as committed and as plain SDC. The project's own flat timing
# (at 833 ps and in the 938 ps bin), insertion and power checks write their
# reports into the folder, side by side, and a manifest of every file is
# written last.
HANDOFF := $(BUILD)/handoff
PLAIN := $(BUILD)/plain_sdc
MODES := func shift

# The committed SDCs take their port references from the sign-off command's
# helper, which a chip's timer lacks. Each is read once on the routed level
# and written back with the reference pins resolved, then both are timed on
# that level at SS and FF and must give the same worst slacks.
plain_design_dpe_tile := PLAIN_TOP=dpe_tile PLAIN_LEFS="$(CELL_LEFS) $(SRAM_LEFS)" \
  PLAIN_NETLIST=$(TILE)/6_final.v PLAIN_SPEF=$(TILE)/6_final.spef PLAIN_LIBS_SS="$(CELL_LIBS) $(SRAM_LIBS)" \
  PLAIN_LIBS_TT="$(call corner_libs,TT) $(SRAM_LIBS)" PLAIN_LIBS_FF="$(FAST_CELL_LIBS) $(SRAM_LIBS)"
plain_design_dpe_quad := PLAIN_TOP=dpe_quad PLAIN_LEFS="$(CELL_LEFS) $(TILE)/dpe_tile.lef" \
  PLAIN_NETLIST=$(QUAD)/6_final.v PLAIN_SPEF=$(QUAD)/6_final.spef PLAIN_LIBS_SS="$(CELL_LIBS) $(TILE)/dpe_tile_ss.lib" \
  PLAIN_LIBS_TT="$(call corner_libs,TT) $(TILE)/dpe_tile_tt.lib" PLAIN_LIBS_FF="$(FAST_CELL_LIBS) $(TILE)/dpe_tile_ff.lib"
plain_inputs_dpe_tile := $(TILE)/6_final.odb
plain_inputs_dpe_quad := $(QUAD)/6_final.odb $(TILE)/dpe_tile.lef $(TILE)/dpe_tile_ss.lib $(TILE)/dpe_tile_tt.lib \
  $(TILE)/dpe_tile_ff.lib

# $(call plain_sdc,level,mode)
define plain_sdc
$(PLAIN)/$(1).$(2).sdc: $(plain_inputs_$(1)) constraints/$(3).$(2).sdc scripts/plain_sdc.tcl
	@mkdir -p $(PLAIN)
	@echo "$(1): plain $(2) constraints"
	@$(plain_design_$(1)) PLAIN_SDC=constraints/$(3).$(2).sdc PLAIN_OUT=$$@ \
	  openroad -no_init -no_splash -threads 1 -exit scripts/plain_sdc.tcl > $(PLAIN)/$(1).$(2).log 2>&1 \
	  || { grep -E "FAIL|Error" $(PLAIN)/$(1).$(2).log; rm -f $$@; exit 1; }

$(PLAIN)/$(1).$(2).compare.txt: $(PLAIN)/$(1).$(2).sdc scripts/compare_sdc
	@echo "$(1): $(2) slacks with the committed and the plain constraints"
	@$(plain_design_$(1)) scripts/compare_sdc constraints/$(3).$(2).sdc $(PLAIN)/$(1).$(2).sdc $(PLAIN)/$(1).$(2).compare \
	  > $$@.new 2>&1; status=$$$$?; cat $$@.new; [ $$$$status -eq 0 ] && mv $$@.new $$@
endef
# $(call plain_sdc,level,mode,constraints' level)
$(foreach level,dpe_tile dpe_quad,$(foreach mode,$(MODES),$(eval $(call plain_sdc,$(level),$(mode),$(level)))))

PLAIN_SDCS := $(foreach level,dpe_tile dpe_quad,$(foreach mode,$(MODES),$(PLAIN)/$(level).$(mode).sdc))
PLAIN_COMPARES := $(PLAIN_SDCS:.sdc=.compare.txt)

# The comparison must fail on a plain SDC whose port delays have lost their
# reference pins, and so count from the clock port.
.PHONY: handoff handoff-compare-fail handoff-picture
handoff-compare-fail: $(PLAIN)/dpe_quad.func.sdc
	@sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $< > $(PLAIN)/dpe_quad.func.unreferenced.sdc
	@! $(plain_design_dpe_quad) scripts/compare_sdc constraints/dpe_quad.func.sdc $(PLAIN)/dpe_quad.func.unreferenced.sdc \
	  $(PLAIN)/dpe_quad.func.unreferenced > $(PLAIN)/dpe_quad.func.unreferenced.txt 2>&1
	$(call expect_failure,$(PLAIN)/dpe_quad.func.unreferenced.txt,SDC COMPARE FAIL)

# $(call handoff_level,level,folder)
define handoff_level
	@mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(2)/$(1).lef $(2)/$(1)_ss.lib $(2)/$(1)_tt.lib $(2)/$(1)_ff.lib $(HANDOFF)/$(1)/
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF)/$(1)/
	cp $(PLAIN)/$(1).func.sdc $(HANDOFF)/$(1)/$(1).func.plain.sdc
	cp $(PLAIN)/$(1).shift.sdc $(HANDOFF)/$(1)/$(1).shift.plain.sdc
endef

handoff: tile quad quad-abstract $(PLAIN_SDCS) $(PLAIN_COMPARES)
	@rm -rf $(HANDOFF)
	$(call handoff_level,dpe_tile,$(TILE))
	$(call handoff_level,dpe_quad,$(QUAD))
	$(call handoff_spares,dpe_tile,$(TILE))
	$(call handoff_spares,dpe_quad,$(QUAD))
	@mkdir -p $(HANDOFF)/reports
	@for compare in $(PLAIN_COMPARES); do cp $$compare $(HANDOFF)/reports/sdc_$$(basename $$compare); done
	$(MAKE) --no-print-directory -j 5 check-flat-timing check-flat-timing-938 check-power CHECK_REPORTS=$(HANDOFF)/reports
	@cd $(HANDOFF) && find . -type f ! -name manifest.txt | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do \
	  echo "$$file $$(stat -c %s "$$file") $$(sha256sum "$$file" | cut -d' ' -f1)"; done > manifest.txt
	@echo "hand-off: $$(wc -l < $(HANDOFF)/manifest.txt) files in $(HANDOFF), listed in manifest.txt"

# The routed tile and quad in the documents.
handoff-picture: $(TILE)/6_final.odb $(QUAD)/6_final.odb
	$(call picture,$(TILE)/6_final.def,$(TILE)/reports/dpe_tile_small.png,$(CELL_LEFS) $(SRAM_LEFS),600)
	cp $(TILE)/reports/dpe_tile_small.png doc/images/dpe_tile.png
	$(call picture,$(QUAD)/6_final.def,$(QUAD)/reports/dpe_quad_small.png,$(CELL_LEFS) $(TILE)/dpe_tile.lef,600)
	cp $(QUAD)/reports/dpe_quad_small.png doc/images/dpe_quad.png

# RELEASE 2.2 SOURCES
# STATUS bits 0 and 1 become write-one-to-clear as a metal-only fix. The
# RTL, model and bench changes are patches in eco/status/, applied to a copy
# of the sources in build/status/; the fix's synthesis, bench, coverage and
# mutants read that copy, and rtl/, model/ and tb/ stay as release 2.1 has them.
STATUS := $(BUILD)/status
STATUS_PATCHES := $(sort $(wildcard eco/status/*.patch)) $(sort $(wildcard eco/copy/*.patch))
STATUS_SOURCES := $(wildcard rtl/*.sv) $(wildcard model/*.sv) $(wildcard tb/*.sv)

$(eval $(call stamp,status-sources,$(STATUS_SOURCES) $(STATUS_PATCHES)))
$(STATUS)/applied.txt: $(STAMPS)/status-sources
	@echo "status: patched sources"
	@rm -rf $(STATUS)/rtl $(STATUS)/model $(STATUS)/tb
	@mkdir -p $(STATUS)
	@cp -r rtl model tb $(STATUS)/
	@for patch in $(STATUS_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(STATUS) < $$patch || exit 1; \
	  echo "$$patch $$(sha256sum < $$patch | cut -d' ' -f1)"; \
	done > $@.new
	@mv $@.new $@

.PHONY: status-sources
status-sources: $(STATUS)/applied.txt

# The patched bench must fail on release 2.1's ring node, which clears the
# drop bits at a read.
.PHONY: checks-fail-status-bench
checks-fail: checks-fail-status-bench
checks-fail-status-bench:
	@rm -rf $(BUILD)/checks/status_bench && mkdir -p $(BUILD)/checks/status_bench
	@cp -r rtl model tb $(BUILD)/checks/status_bench/
	@patch -p1 -s --no-backup-if-mismatch -d $(BUILD)/checks/status_bench < eco/status/tb.patch
	@cd $(BUILD)/checks/status_bench && for run in ring ring_reset; do \
	  $(call checks_sim,tb/bench.f,dpe_quad_tb,+test=$$run +period_ns=0.833) > $$run.log 2>&1; \
	  grep -q '^BENCH FAIL' $$run.log || { echo "$$run passed on release 2.1's ring node"; exit 1; }; done
	$(call expect_failure,$(BUILD)/checks/status_bench/ring.log,two reads of STATUS do not both return 01)
	$(call expect_failure,$(BUILD)/checks/status_bench/ring_reset.log,after a STATUS write at the first ring edge)

# RELEASE 2.2 FIXES
# Each level's fix starts from its rebuilt routed layout, which must match
# release 2.1's committed base-layer digest. A query finds the sticky
# registers, the nets that the new logic reads and the nearest spare
# cluster, and checks the level's recipe against the patched next state.
# The edit reconnects the spares, the scratch route holds every other wire
# and routes only the nets whose pins changed, and their wiring is joined
# back into the edited layout, which is then checked, extracted and timed.
TILE_STATUS := $(BUILD)/dpe_tile_status
QUAD_STATUS := $(BUILD)/dpe_quad_status
STATUS_FLOW := flow/common.tcl flow/checks.tcl $(PNR_HOOKS)

# $(call status_stages,name,block,base folder,fix folder,node,settings,corner settings,base inputs)
define status_stages
$(eval $(call stamp,$(1)-status-plan,$(3)/6_final.v $(3)/6_final.def $(3)/6_final.gds signoff/$(2).base_layers \
  flow/status_query.py flow/copy_query.py flow/$(2)_status/recipe.txt flow/$(2)_status/copy_recipe.txt \
  scripts/base_digest,$(5)))
$(4)/status_plan.tcl: $(STAMPS)/$(1)-status-plan
	@mkdir -p $(4)/reports
	scripts/base_digest compare $(3)/6_final.def $(3)/6_final.gds signoff/$(2).base_layers
	python3 flow/status_query.py $(3)/6_final.v $(3)/6_final.def $(5) flow/$(2)_status/recipe.txt $(4)/status_plan.new \
	  $(4)/reports/status_query.txt $(CELL_LIBS)
	python3 flow/copy_query.py $(3)/6_final.v $(3)/6_final.def $(5) flow/$(2)_status/copy_recipe.txt \
	  $(4)/status_plan.new $(4)/copy_plan.tcl $(4)/reports/copy_query.txt $(CELL_LIBS)
	@mv $(4)/status_plan.new $$@

$(4)/copy_plan.tcl: $(4)/status_plan.tcl

$(eval $(call stamp,$(1)-status-edit,$(4)/status_plan.tcl $(4)/copy_plan.tcl $(3)/6_final.odb $(STATUS_FLOW) flow/status_fix.tcl flow/$(2)/setup.tcl))
$(4)/status_edit.odb: $(STAMPS)/$(1)-status-edit
	$$(call pnr_in,$(2),flow/status_fix.tcl,status_fix,$(6) STATUS_START=$(3) STATUS_PLAN=$(4)/status_plan.tcl \
	  COPY_PLAN=$(4)/copy_plan.tcl,$(4))

$(4)/status_trimmed.def: $(4)/status_edit.odb flow/status_trim.py
	python3 flow/status_trim.py $(4)/status_edit.def $(4)/status_trims.txt $$@

$(eval $(call stamp,$(1)-status-route,$(4)/status_trimmed.def $(STATUS_FLOW) flow/status_route.tcl flow/$(2)/setup.tcl))
$(4)/status_scratch.def: $(STAMPS)/$(1)-status-route
	$$(call pnr_in,$(2),flow/status_route.tcl,status_route,$(6),$(4))

$(4)/status_joined.def: $(4)/status_scratch.def flow/status_splice.py
	python3 flow/status_splice.py $(4)/status_trimmed.def $(4)/status_scratch.def $(4)/status_nets.txt $$@

$(eval $(call stamp,$(1)-status-final,$(4)/status_joined.def $(8) $(STATUS_FLOW) flow/status_finish.tcl flow/$(2)/setup.tcl))
$(4)/6_final.odb: $(STAMPS)/$(1)-status-final
	$$(call pnr_in,$(2),flow/status_finish.tcl,6_final,$(7),$(4))
endef

$(eval $(call status_stages,tile,dpe_tile,$(TILE),$(TILE_STATUS),u_ring_node,$(TILE_ENV),$(TILE_CORNERS),))
$(eval $(call status_stages,quad,dpe_quad,$(QUAD),$(QUAD_STATUS),u_ring_node.u_node,$(QUAD_STATUS_ENV),$(QUAD_STATUS_CORNERS), \
  $(TILE_STATUS)/dpe_tile.lef $(TILE_STATUS)/dpe_tile_ss.lib $(TILE_STATUS)/dpe_tile_ff.lib))

$(TILE_STATUS)/6_final.gds: $(TILE_STATUS)/6_final.odb flow/stream.py
	$(call stream,dpe_tile,$(TILE_STATUS)/6_final.def,$@,$(CELL_LEFS) $(SRAM_LEFS),$(CELL_GDS))

$(QUAD_STATUS)/6_final.gds: $(QUAD_STATUS)/6_final.odb $(TILE_STATUS)/6_final.gds flow/stream.py
	$(call stream,dpe_quad,$(QUAD_STATUS)/6_final.def,$@,$(CELL_LEFS) $(TILE_STATUS)/dpe_tile.lef,$(CELL_GDS) $(TILE_STATUS)/6_final.gds)

# The fixed tile's abstract and views, made as release 2.1's are; the quad's
# fix and its sign-off read them.
$(eval $(call stamp,tile-status-lef,$(TILE_STATUS)/6_final.odb flow/common.tcl flow/abstract.tcl flow/dpe_tile/setup.tcl))
$(TILE_STATUS)/dpe_tile.lef: $(STAMPS)/tile-status-lef
	$(call pnr_in,dpe_tile,flow/abstract.tcl,abstract,LEF_FILES="$(CELL_LEFS) $(SRAM_LEFS)" ABSTRACT_STAGE=6_final,$(TILE_STATUS))

define tile_status_view
$(eval $(call stamp,tile-status-view-$(1),$(TILE_STATUS)/6_final.odb $(TILE)/views/dpe_tile.view.sdc $(TILE_FLOW) flow/timing_view.tcl,$(DONT_USE_CELLS)))
$(TILE_STATUS)/dpe_tile_$(1).lib: $(STAMPS)/tile-status-view-$(1) $(TILE)/views/dpe_tile.view.sdc
	$$(call pnr_in,dpe_tile,flow/timing_view.tcl,view_$(1),LEF_FILES="$(CELL_LEFS) $(SRAM_LEFS)" \
	  LIB_FILES="$(call corner_libs,$(2)) $(SRAM_LIBS)" SDC_FILE=$(TILE)/views/dpe_tile.view.sdc TILE_VIEWS=1 FLOW_SCAN_FREE=1 \
	  VIEW_STAGE=6_final VIEW_CORNER=$(1),$(TILE_STATUS))
endef
$(eval $(call tile_status_view,ss,SS))
$(eval $(call tile_status_view,tt,TT))
$(eval $(call tile_status_view,ff,FF))

$(eval $(call stamp,quad-status-lef,$(QUAD_STATUS)/6_final.odb flow/common.tcl flow/abstract.tcl flow/dpe_quad/setup.tcl))
$(QUAD_STATUS)/dpe_quad.lef: $(STAMPS)/quad-status-lef
	$(call pnr_in,dpe_quad,flow/abstract.tcl,abstract,LEF_FILES="$(CELL_LEFS) $(TILE_STATUS)/dpe_tile.lef" ABSTRACT_STAGE=6_final,$(QUAD_STATUS))

define quad_status_view
$(eval $(call stamp,quad-status-view-$(1),$(QUAD_STATUS)/6_final.odb $(QUAD)/views/dpe_quad.view.sdc $(TILE_STATUS)/dpe_tile_$(1).lib $(QUAD_FLOW) flow/timing_view.tcl,$(DONT_USE_CELLS)))
$(QUAD_STATUS)/dpe_quad_$(1).lib: $(STAMPS)/quad-status-view-$(1) $(QUAD)/views/dpe_quad.view.sdc
	$$(call pnr_in,dpe_quad,flow/timing_view.tcl,view_$(1),LEF_FILES="$(CELL_LEFS) $(TILE_STATUS)/dpe_tile.lef" \
	  LIB_FILES="$(call corner_libs,$(2)) $(TILE_STATUS)/dpe_tile_$(1).lib" SDC_FILE=$(QUAD)/views/dpe_quad.view.sdc FLOW_SCAN_FREE=1 \
	  VIEW_STAGE=6_final VIEW_CORNER=$(1),$(QUAD_STATUS))
endef
$(eval $(call quad_status_view,ss,SS))
$(eval $(call quad_status_view,tt,TT))
$(eval $(call quad_status_view,ff,FF))

# The patched RTL as synthesized, for sign-off's equivalence check
STATUS_TILE_RTL := $(patsubst rtl/%,$(STATUS)/rtl/%,$(TILE_RTL))
STATUS_QUAD_RTL := $(patsubst rtl/%,$(STATUS)/rtl/%,$(QUAD_RTL))

$(eval $(call stamp,tile-status-synth,$(STATUS)/applied.txt $(TILE_SDC) tools/synth.tcl,$(SYNTH_EFFORT) $(SYNTH_GATE_BITS) $(SYNTH_DONT_USE)))
$(TILE_STATUS)/1_synth.v: $(STAMPS)/tile-status-synth
	$(call synthesize,dpe_tile,$(TILE_STATUS)/synth,$(STATUS_TILE_RTL),,$(TILE_SDC),$(CELL_LIBS) $(SRAM_LIBS))
	$(call reference,dpe_tile,$(TILE_STATUS)/synth,$(STATUS_TILE_RTL),,$(CELL_LIBS) $(SRAM_LIBS),$(SCAN_OUTPUTS))
	@cp $(TILE_STATUS)/synth/dpe_tile.v $@

$(eval $(call stamp,quad-status-synth,$(STATUS)/applied.txt $(QUAD_SDC) $(TILE_STATUS)/dpe_tile_ss.lib tools/synth.tcl,$(SYNTH_EFFORT) $(SYNTH_GATE_BITS) $(SYNTH_DONT_USE)))
$(QUAD_STATUS)/1_synth.v: $(STAMPS)/quad-status-synth
	$(call synthesize,dpe_quad,$(QUAD_STATUS)/synth,$(STATUS_QUAD_RTL),,$(QUAD_SDC),$(CELL_LIBS) $(TILE_STATUS)/dpe_tile_ss.lib)
	@cp $(QUAD_STATUS)/synth/dpe_quad.v $@

$(TILE_STATUS)/1_synth.v $(QUAD_STATUS)/1_synth.v: export FLOW_SCAN_FREE := 1
$(TILE_STATUS)/1_synth.v $(QUAD_STATUS)/1_synth.v: export FLOW_SYNTHESIS := 1

$(TILE_STATUS)/reports/6_final.png: $(TILE_STATUS)/6_final.odb
	$(call picture,$(TILE_STATUS)/6_final.def,$@,$(CELL_LEFS) $(SRAM_LEFS),1000)

$(QUAD_STATUS)/reports/6_final.png: $(QUAD_STATUS)/6_final.odb
	$(call picture,$(QUAD_STATUS)/6_final.def,$@,$(CELL_LEFS) $(TILE_STATUS)/dpe_tile.lef,2400)

.PHONY: tile-status quad-status status
tile-status: $(TILE_STATUS)/6_final.gds $(TILE_STATUS)/dpe_tile.lef $(TILE_STATUS)/dpe_tile_ss.lib $(TILE_STATUS)/dpe_tile_tt.lib \
  $(TILE_STATUS)/dpe_tile_ff.lib $(TILE_STATUS)/1_synth.v $(TILE_STATUS)/reports/6_final.png
quad-status: $(QUAD_STATUS)/6_final.gds $(QUAD_STATUS)/dpe_quad.lef $(QUAD_STATUS)/dpe_quad_ss.lib $(QUAD_STATUS)/dpe_quad_tt.lib \
  $(QUAD_STATUS)/dpe_quad_ff.lib $(QUAD_STATUS)/1_synth.v $(QUAD_STATUS)/reports/6_final.png
status: status-sources tile-status quad-status

# The fixed tile and quad in the documents.
.PHONY: handoff-picture-status
handoff-picture-status: $(TILE_STATUS)/6_final.odb $(QUAD_STATUS)/6_final.odb
	$(call picture,$(TILE_STATUS)/6_final.def,$(TILE_STATUS)/reports/dpe_tile_small.png,$(CELL_LEFS) $(SRAM_LEFS),600)
	cp $(TILE_STATUS)/reports/dpe_tile_small.png doc/images/dpe_tile.png
	$(call picture,$(QUAD_STATUS)/6_final.def,$(QUAD_STATUS)/reports/dpe_quad_small.png,$(CELL_LEFS) $(TILE_STATUS)/dpe_tile.lef,600)
	cp $(QUAD_STATUS)/reports/dpe_quad_small.png doc/images/dpe_quad.png

include scripts/status.mk

# SIGN-OFF
# Both levels to GDS with their abstracts and the hand-off set, whose recipe
# runs the flat timing and power checks, then the sign-off command on each
# level, the tile first, since the quad reads its run, and the other own
# checks. Release 2.2's fixes follow on the same layouts: their comparisons
# with release 2.1, the sign-off of each fixed level, tile first, and the
# hand-off set and every own check on the fixed layouts. SIGNOFF_FLAGS
# passes --record or --release to every run. The command takes one of them
# a run, since a release compares its figures with the record in
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: layout signoff
layout: tile quad
signoff: layout handoff
	$(MAKE) check-base-digest
	signoff run signoff/dpe_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/dpe_quad.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) $(CHECKS_BESIDE_HANDOFF)
	$(MAKE) status
	$(MAKE) check-base-digest-status check-layers-status check-nets-status
	signoff run signoff/dpe_tile_status.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/dpe_quad_status.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) handoff-status
	$(MAKE) checks-status STATUS_CHECK_TARGETS='$(CHECKS_BESIDE_HANDOFF)'

# CONTINUOUS INTEGRATION
# Synthesis through global placement of the tile, whose stages fail on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply, then the proof of that netlist against the RTL.
ci-tile: tile-global tile-equivalence
ci:
	bash .ci/checks

clean:
	rm -rf $(BUILD)/dpe_tile $(BUILD)/dpe_quad $(STAMPS)

print-%:
	@echo '$($*)'
