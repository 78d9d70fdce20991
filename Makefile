# ============================================================================
# Makefile  Build, check and sign-off targets of oec_top
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

export FLOW_HOME  ?= /opt/orfs/flow
export PDK_ROOT   ?= /opt/pdk
export TMPDIR     := /tmp
PYTHON_EXE        ?= /opt/eda/bin/python

SIGNOFF_JOBS ?= 4

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------
# Release 1.1 (0.8 GHz) by default: revision 2 as an ECO on the routed database
# of release 1.0, so its final layout and every check of it come from the
# ECO's folder. GRADE=g900 selects the 0.9 GHz grade, a full build of its own
# with its own design file, constraints and sign-off configurations.
GRADE    ?=
REVISION ?=
ifneq ($(REVISION),)
ifneq ($(GRADE)-$(REVISION),g900-3)
$(error revision $(REVISION) is made on the 0.9 GHz part only: make GRADE=g900 REVISION=3)
endif
endif
ifeq ($(GRADE),)
CONFIG         := signoff/oec_top.toml
BUILD_DIR      := build/oec_top
FINAL_DIR      := build/eco
PERIOD_SDC     := constraints/oec_top_period.sdc
POWER_PREFIX   := signoff/oec_top_
else ifeq ($(GRADE),g900)
CONFIG         := signoff/oec_top_g900.toml
BUILD_DIR      := build/g900
FINAL_DIR      := build/g900
PERIOD_SDC     := constraints/g900/oec_top_period.sdc
POWER_PREFIX   := signoff/oec_top_g900_
DESIGN_JSON    := design_g900.json
BENCH_PERIOD   := 1.111
# Release 2.0 was built at 8 layout threads, and the layout repeats exactly only
# at a fixed count, so the grade pins it
override LAYOUT_THREADS := 8
BENCH_DIR      := build/g900/tb
LAYOUT_DIR     := build/g900
LAYOUT_NETLIST := build/g900/synth/oec_top.v
LAYOUT_SDC     := constraints/g900/oec_top_flow.sdc
SYNTH_SDC      := constraints/g900/oec_top_synth.sdc
VIEWS_SDC      := constraints/g900/oec_top_views.sdc
SIGNOFF_TOML   := $(CONFIG)
NETLIST_ISO_DIR := build/g900/checks_netlist
SCAN_DIR       := build/g900/checks_scan/scan
SKEW_DIR       := build/g900/checks_scan/skew
export SDC_FILE := $(LAYOUT_SDC)
# Release 2.1: revision 3 by a metal-only ECO on the layout of release 2.0,
# which a make of its own rebuilds and checks. Synthesis of the revision 3
# copies and the ECO's stages use folders of their own.
ifeq ($(REVISION),3)
CONFIG         := signoff/oec_top_g900_eco.toml
BUILD_DIR      := build/g900eco
FINAL_DIR      := build/g900eco
POWER_PREFIX   := signoff/oec_top_g900_eco_
DESIGN_JSON    := design_g900_eco.json
BENCH_DIR      := build/g900eco/tb
LAYOUT_DIR     := build/g900eco/unused
LAYOUT_NETLIST := build/g900eco/synth/oec_top.v
SIGNOFF_TOML   := $(CONFIG)
NETLIST_ISO_DIR := build/g900eco/checks_netlist
SCAN_DIR       := build/g900eco/checks_scan/scan
SKEW_DIR       := build/g900eco/checks_scan/skew
override BENCH_LIST := build/rev3/bench.f
export CHECKS_DIR := build/g900eco/checks
export DESIGN_JSON
endif
else
$(error unknown speed grade $(GRADE): leave it empty for release 1.1, or g900)
endif
ifeq ($(GRADE),)
SIGNOFF_START  :=
GRADE_CHECKS   := eco-rtl eco-rtl-bad eco-equivalence eco-equivalence-bad eco-screen eco-screen-bad \
                  release-1.1-start-floorplan check-release-1.1-eco
else
SIGNOFF_START  := build/release-1.1/checked
GRADE_CHECKS   := release-1.1 check-lef-grade check-lef-grade-bad check-bumps check-bumps-bad check-spares check-spares-bad \
                  check-bench-period
endif
# Release 2.1 checks its start against release 2.0's digests, the patch by
# its screen and proof, its spares, and its abstract against release 2.0's
ifeq ($(REVISION),3)
SIGNOFF_START  := build/g900eco/start.sha256 build/g900/views/oec_top.lef rev3-copies
GRADE_CHECKS   := release-1.1 rev3-start spare-choice spare-screen spare-screen-bad spare-equivalence-bad \
                  check-lef-grade check-lef-grade-bad check-bumps check-bumps-bad check-spares check-spares-bad \
                  check-bench-period
SPARE_LIST     := doc/spare_cells_2_1.csv
SPARE_USED     := --used eco/revision3_spares.patch
REFERENCE_LEF  := build/g900/views/oec_top.lef
BUMPS_DEF      := build/g900eco/final/oec_top.def
FLOORPLAN_DIR  := build/g900
FLOORPLAN_START := build/g900eco/start.sha256
ECO_CELLS_FILE := build/g900eco/rewire/eco_cells.txt
endif
SIGNOFF_NAME        := $(basename $(notdir $(CONFIG)))
SCAN_FINAL          := $(FINAL_DIR)/final
SKEW_FINAL          := $(FINAL_DIR)/final
NETLIST_ISO_NETLIST := $(FINAL_DIR)/final/oec_top.v

.PHONY: help
help:
	@echo "make ci          checks of every landing (README, section Tests)"
	@echo "make bench       testbench runs in Verilator"
	@echo "make model       Murphi models of the protocol and the pipeline"
	@echo "make checks      four-state checks: reset, isolation, MBIST"
	@echo "make place       synthesis through detailed placement"
	@echo "make eco         release 1.0 rebuilt and the ECO of revision 2 to GDS"
	@echo "make signoff     the ECO layout, the sign-off command and own checks"

# ----------------------------------------------------------------------------
# Tool rules
# ----------------------------------------------------------------------------
include tools/synth.mk
include tools/layout.mk
include tools/checks.mk
include model/model.mk
include tools/sim.mk
include tools/scan.mk
include tools/skew.mk
include eco/revision3.mk
include tb/bench.mk
include tb/power_modes.mk
include tools/eco.mk
ifeq ($(REVISION),3)
include tools/metal_eco.mk
endif
include eco/eco.mk
include tools/ring_pair.mk
include releases/releases.mk
include tests/cases/lef_compare.mk

# ----------------------------------------------------------------------------
# Layout targets
# ----------------------------------------------------------------------------
.PHONY: place place-global check-floorplan picture
place-global: layout-place-global
place: layout-place

# A metal-only release keeps the placement of its start, whose stages it
# checks
FLOORPLAN_DIR   ?= $(BUILD_DIR)
FLOORPLAN_START ?= layout-place
check-floorplan: $(FLOORPLAN_START) $(FINAL_DIR)/final/oec_top.def
	$(PYTHON_EXE) scripts/check_floorplan.py --def $(FLOORPLAN_DIR)/place_detail/oec_top.def \
	  --scan-def $(FLOORPLAN_DIR)/scan/oec_top.def --final-def $(FINAL_DIR)/final/oec_top.def \
	  --known-misses scripts/keepout_known.toml
	$(PYTHON_EXE) tests/cases/check_floorplan_mutants.py --def $(FLOORPLAN_DIR)/place_detail/oec_top.def \
	  --scan-def $(FLOORPLAN_DIR)/scan/oec_top.def --final-def $(FINAL_DIR)/final/oec_top.def \
	  --known-misses scripts/keepout_known.toml --work $(BUILD_DIR)/check_floorplan

# The README picture is generated: this rule writes it, and says so inside it
PICTURE_STAGE ?= place_detail
PICTURE_NAME  := $(if $(GRADE),oec_top_$(GRADE)$(if $(REVISION),_rev$(REVISION)),oec_top)
PICTURE_DIR    = $(if $(filter final,$(PICTURE_STAGE)),$(FINAL_DIR),$(BUILD_DIR))
picture: $(PICTURE_DIR)/$(PICTURE_STAGE)/oec_top.def
	QT_QPA_PLATFORM=offscreen STAGE=$(PICTURE_STAGE) RESULTS_DIR=$(PICTURE_DIR) \
	  openroad -no_init -no_splash -exit flow/picture.tcl
	convert $(PICTURE_DIR)/$(PICTURE_STAGE)/layout.png -resize 420x -strip -colors 64 $(PICTURE_DIR)/picture.png
	convert $(PICTURE_DIR)/picture.png -set comment "generated by make picture from the $(PICTURE_STAGE) stage" \
	  doc/images/$(PICTURE_NAME)_$(PICTURE_STAGE).png

# The committed bump map must be the one that the grid gives
.PHONY: check-bumps
check-bumps: $(BUMPS_DEF)
	$(PYTHON_EXE) scripts/bump_map.py --def $< --output $(BUILD_DIR)/bumps.toml
	diff <(grep -v '^#' signoff/oec_top.bumps.toml) <(grep -v '^#' $(BUILD_DIR)/bumps.toml)

# SLVT share of the logic cells, two cases that must fail on the share and one
# with SLVT fillers that must pass
VT_BAD_CASES := tests/cases/vt_share_slvt.def tests/cases/vt_share_hidden_slvt.def
.PHONY: check-vt
check-vt: layout-place
	python3 scripts/vt_share.py $(BUILD_DIR)/place_detail/oec_top.def
	mkdir -p $(BUILD_DIR)/vt_bad
	for bad in $(VT_BAD_CASES); do \
	  ! python3 scripts/vt_share.py $$bad > $(BUILD_DIR)/vt_bad/$$(basename $$bad .def).log || exit 1; \
	  grep -q 'FAIL SLVT share' $(BUILD_DIR)/vt_bad/$$(basename $$bad .def).log || exit 1; done
	python3 scripts/vt_share.py tests/cases/vt_share_slvt_fill.def

# Every bench run of the sign-off run at the grade's period, which must not
# also be read as 1.25 ns
bench_period_runs = cmds=$$(ls build/signoff/$(SIGNOFF_NAME)/bench/run.*.log.cmd); \
  total=$$(echo "$$cmds" | wc -l); \
  found=$$(grep -l -E -- '\+period_ns=$(1)( |$$)' $$cmds | wc -l); \
  echo "bench runs at $(1) ns: $$found of $$total"; test $$total -gt 0 -a $$found -eq $$total
.PHONY: check-bench-period
check-bench-period:
	$(call bench_period_runs,$(BENCH_PERIOD))
	! { $(call bench_period_runs,1.25); }

# Spare cells of the final layout, against the committed list, and bad wiring
# that must fail
.PHONY: check-spares check-spares-bad spare-list
SPARE_LIST ?= doc/spare_cells.csv
SPARE_USED ?=
check-spares: $(FINAL_DIR)/final/oec_top.def
	python3 scripts/spare_list.py --def $< $(SPARE_USED) --out $(BUILD_DIR)/spare_cells.csv
	diff <(grep -v '^#' $(SPARE_LIST)) <(grep -v '^#' $(BUILD_DIR)/spare_cells.csv)

check-spares-bad: $(FINAL_DIR)/final/oec_top.def
	python3 tests/cases/spare_list_mutants.py --def $< $(SPARE_USED) --work $(BUILD_DIR)/spare_mutants

spare-list: $(FINAL_DIR)/final/oec_top.def
	python3 scripts/spare_list.py --def $< $(SPARE_USED) --out $(SPARE_LIST)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
.PHONY: views check-views
views: layout-views

SIGNOFF_REPORT ?= build/signoff/$(SIGNOFF_NAME)/report.json
HANDOFF_SPEF   ?= $(VIEWS_DIR)/oec_top.spef
HANDOFF_BAD    := $(VIEWS_DIR)/mutants/sdc
check_handoff   = python3 scripts/check_handoff_sdc.py --views $(VIEWS_DIR) --spef '$(HANDOFF_SPEF)' \
                  --report $(SIGNOFF_REPORT) --def $(FINAL_DIR)/final/oec_top.def --jobs $(SIGNOFF_JOBS)

# The views against the RTL ports, the final die and the sign-off slack, then
# bad views that must fail
check-views: views
	python3 scripts/check_views.py --rtl rtl/oec_top.sv --def $(FINAL_DIR)/final/oec_top.def \
	  --lef $(VIEWS_DIR)/oec_top.lef $(foreach corner,$(VIEW_CORNERS),--lib $(VIEWS_DIR)/oec_top_$(corner).lib)
	python3 tests/cases/check_views_mutants.py --def $(FINAL_DIR)/final/oec_top.def \
	  --lef $(VIEWS_DIR)/oec_top.lef --lib $(VIEWS_DIR)/oec_top_SS.lib --work $(VIEWS_DIR)/mutants
	$(check_handoff) --modes $(HANDOFF_MODES) --corners $(VIEW_CORNERS)
	mkdir -p $(HANDOFF_BAD)
	sed -f tests/cases/handoff_sdc_renamed_port.sed $(VIEWS_DIR)/oec_top_func.sdc > $(HANDOFF_BAD)/oec_top_func.sdc
	! cmp -s $(VIEWS_DIR)/oec_top_func.sdc $(HANDOFF_BAD)/oec_top_func.sdc
	! $(check_handoff) --sdc-dir $(HANDOFF_BAD) --logs $(HANDOFF_BAD) --modes func --corners SS > $(HANDOFF_BAD)/check.log
	grep 'unmatched object' $(HANDOFF_BAD)/check.log
	$(MAKE) check-ring-sdc check-ring-sdc-bad RING_PAIR_BLOCK_LIB=$(VIEWS_DIR)/oec_top_SS.lib

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------
.PHONY: signoff-function signoff-early
signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(SIGNOFF_NAME)_function -j $(SIGNOFF_JOBS)

signoff-early: layout-place
	signoff run $(CONFIG) --early $(BUILD_DIR)/place_detail/oec_top.def --out build/signoff/$(SIGNOFF_NAME)_early -j $(SIGNOFF_JOBS)

# Release 1.0 rebuilt, the ECO to GDS, the synthesis of the new RTL that
# equivalence compares the ECO with, the whole sign-off run and the project's
# own checks on the ECO layout. RECORD=--record writes the figures to
# runs/signoff.csv.
RECORD ?=
.PHONY: signoff own-checks
signoff: layout-final $(SYNTH_NETLIST) $(SIGNOFF_START)
	status=0; signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(RECORD) || status=$$?; \
	  $(MAKE) own-checks || status=1; \
	  $(MAKE) signoff-power-modes || status=1; exit $$status

# Release 1.1 adds the checks of its ECO and the floorplan of its start; the
# grade adds its abstract and bump map against release 1.1's, its spare cells
# and the rebuild of release 1.1
own-checks: checks check-isolation-netlist check-isolation-netlist-bad check-scan check-scan-bad \
    check-skew check-skew-bad check-floorplan $(GRADE_CHECKS)
	python3 scripts/vt_share.py $(FINAL_DIR)/final/oec_top.def
	$(PYTHON_EXE) scripts/domain_utilization.py --def $(FINAL_DIR)/final/oec_top.def

.PHONY: release-1.1-start-floorplan
release-1.1-start-floorplan:
	$(PYTHON_EXE) scripts/check_floorplan.py --def $(RELEASE_SRC)/build/oec_top/place_detail/oec_top.def \
	  --scan-def $(RELEASE_SRC)/build/oec_top/scan/oec_top.def

# Timing and IR tables of a run from the outputs of `make signoff` and
# `make signoff-power-modes`, written into runs/
RUN ?= current
.PHONY: tables
tables:
	python3 scripts/signoff_tables.py --signoff build/signoff/$(SIGNOFF_NAME) \
	  $(foreach mode,$(POWER_MODES),--power $(POWER_SIGNOFF_DIR)/$(notdir $(POWER_PREFIX))$(mode)_power) \
	  --run $(RUN) --out runs/$(RUN)_tables.rst

# Power of every mode by power domain from the sign-off power reports, and
# bad copies of the func report that must fail
.PHONY: leakage-domains leakage-domains-bad
leakage-domains:
	$(PYTHON_EXE) scripts/leakage_domains.py $(POWER_SIGNOFF_DIR)/$(SIGNOFF_NAME)/power \
	  $(foreach mode,$(POWER_MODES),$(POWER_SIGNOFF_DIR)/$(notdir $(POWER_PREFIX))$(mode)_power/power)

leakage-domains-bad:
	$(PYTHON_EXE) tests/cases/leakage_domains_bad.py --power $(POWER_SIGNOFF_DIR)/$(SIGNOFF_NAME)/power \
	  --work $(BUILD_DIR)/leakage_bad

# ----------------------------------------------------------------------------
# Timing reports on the sign-off parasitics
# ----------------------------------------------------------------------------
# One session per corner and mode, with the sign-off run's parasitics and its
# copies of the flop libraries, after `make signoff`
SIGNOFF_OUT   ?= build/signoff/$(SIGNOFF_NAME)
TIMING_DIR    ?= $(FINAL_DIR)/timing
NLDM_DIR      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
signoff_libs   = $(foreach vt,RVT LVT SLVT,$(NLDM_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(NLDM_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                 $(NLDM_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(SIGNOFF_OUT)/liberty$(NLDM_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                 $(NLDM_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
                 $(NLDM_DIR)/fakeram_256x128.lib $(NLDM_DIR)/fakeram_256x64.lib
timing_session = TIMING_NETLIST=$(FINAL_DIR)/final/oec_top.v TIMING_SPEF=$(SIGNOFF_OUT)/parasitics/$(1).spef \
                 TIMING_LIBERTY="$(call signoff_libs,$(1))" TIMING_CORNER=$(1) TIMING_MODE=$(2) \
                 TIMING_SDC="$(PERIOD_SDC) constraints/oec_top_$(2).sdc constraints/oec_top_drivers.sdc constraints/oec_top.sdc"

.PHONY: macro-clock-paths eco-paths
macro-clock-paths:
	mkdir -p $(TIMING_DIR)
	for corner in SS FF; do \
	  $(call timing_session,$${corner},func) sta -no_init -no_splash -threads 4 -exit scripts/macro_clock_paths.tcl \
	    > $(TIMING_DIR)/macro_clock_$$corner.log 2>&1 || { tail -5 $(TIMING_DIR)/macro_clock_$$corner.log; exit 1; }; \
	  sed -n '/^SRAM clock pins/,$$p' $(TIMING_DIR)/macro_clock_$$corner.log; done

# Worst setup and hold path through the cells that the ECO added, each mode
ECO_CELLS_FILE ?= $(ECO_DIR)/repair/eco_cells.txt
eco-paths: $(FINAL_DIR)/final/oec_top.v
	mkdir -p $(TIMING_DIR)
	for mode in func func_off scan_shift; do for corner in SS FF; do \
	  $(call timing_session,$${corner},$${mode}) TIMING_ECO_CELLS=$(ECO_CELLS_FILE) \
	    sta -no_init -no_splash -threads 4 -exit scripts/eco_paths.tcl > $(TIMING_DIR)/eco_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(TIMING_DIR)/eco_$${mode}_$$corner.log; exit 1; }; \
	  grep '^eco_paths:' $(TIMING_DIR)/eco_$${mode}_$$corner.log; done; done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci checks
checks: check-sims check-bad-inputs check-ring-pair check-ring-pair-bad

# The layout checks run on the grade, whose flow is the one built in full;
# release 1.1's layout is rebuilt from its own commit, and its bench runs here
# at its own period, as does the bench of revision 3 at the grade's.
ci:
	$(MAKE) GRADE=g900 ci-grade
	$(MAKE) GRADE=g900 REVISION=3 bench
	$(MAKE) bench
	@echo "ci: every check passed"

.PHONY: ci-grade
ci-grade: signoff-function bench-power-modes check-placed check-placed-faults check-floorplan check-bumps check-bumps-bad \
    check-vt equivalence signoff-early checks

.PHONY: clean
clean:
	rm -rf build/*
