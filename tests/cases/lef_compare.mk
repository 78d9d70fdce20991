# ============================================================================
# lef_compare.mk  Grade abstract and bump map against release 1.1
# ============================================================================

REFERENCE_LEF ?= build/release-1.1/src/build/eco/views/oec_top.lef
LEF_GRADE_BAD ?= $(VIEWS_DIR)/mutants/lef
BUMPS_DEF     ?= $(BUILD_DIR)/pdn/$(TOP).def
BUMPS_BAD     ?= $(PART_DIR)/mutants/bumps
BUMPS_MAP     := signoff/$(TOP).bumps.toml
BUMPS_ARGS    ?=
BUMPS_BAD_NET ?= VDD_SW

compare_lef    = python3 scripts/compare_lef.py --reference $(REFERENCE_LEF) --lef $(1)

.PHONY: check-lef-grade check-lef-grade-bad check-bumps-bad

# ----------------------------------------------------------------------------
# Abstract of this grade
# ----------------------------------------------------------------------------
check-lef-grade: $(VIEWS_DIR)/oec_top.lef $(REFERENCE_LEF)
	$(call compare_lef,$(VIEWS_DIR)/oec_top.lef)

# ----------------------------------------------------------------------------
# Bad abstracts
# ----------------------------------------------------------------------------
# One signal pin and one VDD_SW strap each moved by one track must fail on
# their own pin, and an unchanged copy must pass
check-lef-grade-bad: $(REFERENCE_LEF)
	mkdir -p $(LEF_GRADE_BAD)
	cp $(REFERENCE_LEF) $(LEF_GRADE_BAD)/identical.lef
	$(call compare_lef,$(LEF_GRADE_BAD)/identical.lef) > $(LEF_GRADE_BAD)/identical.log
	tail -n 1 $(LEF_GRADE_BAD)/identical.log
	python3 tests/cases/lef_moved_pin.py --lef $(REFERENCE_LEF) --use SIGNAL --output $(LEF_GRADE_BAD)/moved_signal.lef
	! $(call compare_lef,$(LEF_GRADE_BAD)/moved_signal.lef) > $(LEF_GRADE_BAD)/moved_signal.log
	grep -E 'FAIL  oec_top pin .* only in the new LEF' $(LEF_GRADE_BAD)/moved_signal.log
	python3 tests/cases/lef_moved_pin.py --lef $(REFERENCE_LEF) --pin VDD_SW --output $(LEF_GRADE_BAD)/moved_strap.lef
	! $(call compare_lef,$(LEF_GRADE_BAD)/moved_strap.lef) > $(LEF_GRADE_BAD)/moved_strap.log
	grep -E 'FAIL  oec_top pin VDD_SW: M(8|9) .* only in the new LEF' $(LEF_GRADE_BAD)/moved_strap.log

# ----------------------------------------------------------------------------
# Bad bump map
# ----------------------------------------------------------------------------
# The map's first line names the DEF that it came from, so comment lines are
# left out of both diffs. The unchanged grid must give the committed map, and
# the strap under the first bump of BUMPS_BAD_NET (VDD_SW, or VDD in a part
# without the region), one M9 track off, must not.
check-bumps-bad: $(BUMPS_DEF)
	mkdir -p $(BUMPS_BAD)
	grep -v '^#' $(BUMPS_MAP) > $(BUMPS_BAD)/committed.toml
	python3 scripts/bump_map.py --def $(BUMPS_DEF) $(BUMPS_ARGS) --output $(BUMPS_BAD)/unchanged.toml
	grep -v '^#' $(BUMPS_BAD)/unchanged.toml > $(BUMPS_BAD)/unchanged_body.toml
	diff $(BUMPS_BAD)/committed.toml $(BUMPS_BAD)/unchanged_body.toml
	python3 tests/cases/pdn_moved_strap.py --def $(BUMPS_DEF) --bumps $(BUMPS_MAP) --net $(BUMPS_BAD_NET) \
	  --output $(BUMPS_BAD)/$(TOP).def
	python3 scripts/bump_map.py --def $(BUMPS_BAD)/$(TOP).def $(BUMPS_ARGS) --output $(BUMPS_BAD)/moved.toml
	grep -v '^#' $(BUMPS_BAD)/moved.toml > $(BUMPS_BAD)/moved_body.toml
	! diff $(BUMPS_BAD)/committed.toml $(BUMPS_BAD)/moved_body.toml > $(BUMPS_BAD)/moved.diff
	cut -c 1-120 $(BUMPS_BAD)/moved.diff
