# SPARE CELLS AND BASE LAYERS
# The hand-off carries a map of each level's spare cells and a digest of its
# base layers, both from the routed layout. The digests that the release
# commits stand in signoff/, and a rebuilt layout must match them before a
# metal-only fix starts from it.
ROUTED_LEVELS = dpe_tile:$(CHECK_TILE) dpe_quad:$(CHECK_QUAD)
SPARE_MAPS = $(CHECKS)/spares

# $(call handoff_spares,level,folder)
define handoff_spares
	scripts/spare_map $(2)/6_final.def --out $(HANDOFF)/$(1)/$(1).spares.csv
	scripts/base_digest write $(2)/6_final.def $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).base_layers
endef

.PHONY: check-spare-map base-digests check-base-digest checks-fail-spare-map checks-fail-base-digest

check-spare-map:
	@for entry in $(ROUTED_LEVELS); do level=$${entry%%:*}; folder=$${entry#*:}; \
	  scripts/spare_map $$folder/6_final.def --out $(SPARE_MAPS)/$$level.spares.csv || status=1; done; exit $${status:-0}

# Run once on the release layout, and commit the files with the release.
base-digests:
	@for entry in $(ROUTED_LEVELS); do level=$${entry%%:*}; folder=$${entry#*:}; \
	  scripts/base_digest write $$folder/6_final.def $$folder/6_final.gds signoff/$$level.base_layers || exit 1; done

# A level without a committed digest is skipped with a line that says so,
# until the release commits it.
check-base-digest:
	@for entry in $(ROUTED_LEVELS); do level=$${entry%%:*}; folder=$${entry#*:}; \
	  if [ -e signoff/$$level.base_layers ]; then \
	    scripts/base_digest compare $$folder/6_final.def $$folder/6_final.gds signoff/$$level.base_layers || status=1; \
	  else echo "base digest: no signoff/$$level.base_layers committed, $$level not compared"; fi; done; \
	  exit $${status:-0}

# EACH CHECK ON ITS BAD INPUT
# One spare register clocked from its tie cell's net and one with its clock
# pin open.
checks-fail-spare-map:
	@mkdir -p $(CHECKS)/fail
	@! scripts/spare_map $(CASES)/base_digest/spares.def --out $(CHECKS)/fail/spares.csv > $(CHECKS)/fail/spare_map.log 2>&1
	$(call expect_failure,$(CHECKS)/fail/spare_map.log,FAIL spare_0_sdfh_1 (SDFHx1_ASAP7_75t_R) has spare_0_low on CLK$(comma) a net of use SIGNAL)
	$(call expect_failure,$(CHECKS)/fail/spare_map.log,FAIL spare_1_sdfh_0 (SDFHx1_ASAP7_75t_R) has no net on its clock pin CLK)

# The routed tile with its first placed logic cell one site (54 nm) to the
# right, against a digest of the tile as routed. Only that cell's row may
# differ.
BASE_DIGEST_FAIL = $(CHECKS)/fail/base_digest
checks-fail-base-digest:
	@rm -rf $(BASE_DIGEST_FAIL) && mkdir -p $(BASE_DIGEST_FAIL)
	scripts/base_digest write $(CHECK_TILE)/6_final.def $(CHECK_TILE)/6_final.gds $(BASE_DIGEST_FAIL)/dpe_tile.base_layers
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !moved && / \+ PLACED \( / && $$2 !~ /^(FILLER|TAP|PHY_|DECAP)/ { \
	    for (field = 1; field <= NF; field++) if ($$field == "(") { $$(field + 1) += 54; break }; \
	    moved = 1; print "moved", $$2, "by one site" > "/dev/stderr" } { print }' \
	  $(CHECK_TILE)/6_final.def > $(BASE_DIGEST_FAIL)/moved.def
	@! scripts/base_digest compare $(BASE_DIGEST_FAIL)/moved.def $(CHECK_TILE)/6_final.gds \
	  $(BASE_DIGEST_FAIL)/dpe_tile.base_layers > $(CHECKS)/fail/base_digest.log 2>&1
	$(call expect_failure,$(CHECKS)/fail/base_digest.log,FAIL row ROW_)
	$(call expect_failure,$(CHECKS)/fail/base_digest.log,BASE DIGEST FAIL dpe_tile: 1 row$(comma) 0 cells off the rows and 0 layers differ)
