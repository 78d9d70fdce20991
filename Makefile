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
# Parts
# ----------------------------------------------------------------------------
# One layout serves both parts. It is built by the 0.9 GHz grade's flow at
# 1.111 ns into build/g900, at a pinned thread count since the layout repeats
# exactly only at a fixed count. GRADE selects the part that is signed off:
# empty for the 0.8 GHz part, g900 for the 0.9 GHz part.
GRADE ?=
ifneq ($(REVISION),)
$(error revision 3 is the source of this tree; release 2.1 is rebuilt by make release-2.1)
endif

# GRADE=b4 selects the 4-bank derivative oec_top_b4, a layout of its own in
# build/b4, built and signed off at 1.25 ns.
ifeq ($(GRADE),b4)
TOP            := oec_top_b4
TOP_RTL        := rtl/b4/oec_top_b4.sv
VIEWS_ARGS     := --no-region
CLASS_RELEASE  := 4_0
PICTURE_NAME   := oec_top_b4_5_0
SIGNOFF_START  := build/g900/final/oec_top.def
PART_FLOW      := flow/b4
BUILD_DIR      := build/b4
LAYOUT_NETLIST := build/b4/synth/oec_top_b4.v
LAYOUT_SDC     := constraints/b4/oec_top_b4_flow.sdc
SYNTH_SDC      := constraints/b4/oec_top_b4_synth.sdc
POWER_LIMITS   := signoff/oec_top_b4.limits.toml
SYNTH_DESIGN   := design_b4.json
FITTED_BANKS   := 4
EQUIV_NETLIST  := build/b4/final/oec_top_b4.v
EQUIV_DIR      := build/parts/oec_top_b4/equivalence
else
TOP            := oec_top
TOP_RTL        := rtl/oec_top.sv
BUILD_DIR      := build/g900
LAYOUT_NETLIST := build/g900/synth/oec_top.v
LAYOUT_SDC     := constraints/g900/oec_top_flow.sdc
SYNTH_SDC      := constraints/g900/oec_top_synth.sdc
POWER_LIMITS   := signoff/oec_top_g900.limits.toml
SYNTH_DESIGN   := design_g900.json
endif
FINAL_DIR      := $(BUILD_DIR)
LAYOUT_DIR     := $(BUILD_DIR)
override LAYOUT_THREADS := 8
export SDC_FILE := $(LAYOUT_SDC)

ifeq ($(GRADE),b4)
CONFIG         := signoff/oec_top_b4.toml
PERIOD_SDC     := constraints/b4/oec_top_b4_period.sdc
PART_SDC       := constraints/b4/oec_top_b4_flow.sdc
VIEWS_SDC      := constraints/b4/oec_top_b4_views.sdc
POWER_PREFIX   := signoff/oec_top_b4_
DESIGN_JSON    := design_b4.json
BENCH_PERIOD   := 1.25
OTHER_PERIOD   := 1.111
VIEWS_DIR      := build/b4/views
OLDER_RELEASE  := 3.0
OLDER_BUILD    := build/g900
OLDER_ARGS     :=
SWITCHED_REGION :=
POWER_MODES    := scan_shift
SPARE_LIST     := doc/spare_cells_b4.csv
BUMPS_ARGS     := --no-region
BUMPS_BAD_NET  := VDD
FLOORPLAN_ARGS := --chains build/b4/final/scan_chains.txt
PART_CHECKS    := check-bumps check-bumps-bad check-spares check-spares-bad check-pin-order check-pin-order-bad \
                  check-bench-period
OWN_CHECKS     := checks check-scan check-scan-bad check-skew check-skew-bad check-floorplan check-vt
else ifeq ($(GRADE),)
CONFIG         := signoff/oec_top.toml
PERIOD_SDC     := constraints/oec_top_period.sdc
PART_SDC       := constraints/oec_top_flow.sdc
VIEWS_SDC      := constraints/oec_top_views.sdc
POWER_PREFIX   := signoff/oec_top_
DESIGN_JSON    := design.json
BENCH_PERIOD   := 1.25
OTHER_PERIOD   := 1.111
VIEWS_DIR      := build/g900/views_0_8ghz
OLDER_RELEASE  := 1.1
OLDER_BUILD    := build/release-1.1/src/build/eco
OLDER_ARGS     :=
else ifeq ($(GRADE),g900)
CONFIG         := signoff/oec_top_g900.toml
PERIOD_SDC     := constraints/g900/oec_top_period.sdc
PART_SDC       := constraints/g900/oec_top_flow.sdc
VIEWS_SDC      := constraints/g900/oec_top_views.sdc
POWER_PREFIX   := signoff/oec_top_g900_
DESIGN_JSON    := design_g900.json
BENCH_PERIOD   := 1.111
OTHER_PERIOD   := 1.25
VIEWS_DIR      := build/g900/views
OLDER_RELEASE  := 2.1
OLDER_BUILD    := build/release-2.1/src/build/g900eco
OLDER_ARGS     := GRADE=g900 REVISION=3
else
$(error unknown part $(GRADE): leave GRADE empty for the 0.8 GHz part, or set g900 or b4)
endif

# The release that the part replaces, whose views and timing it is compared
# with
OLDER_VIEWS     := $(OLDER_BUILD)/views
OLDER_LAYOUT    := $(OLDER_BUILD)/final

# Checks of each part run in a folder of their own, so that the two parts can
# be signed off side by side
SIGNOFF_TOML    := $(CONFIG)
PART_DIR        := build/parts/$(basename $(notdir $(CONFIG)))
BENCH_DIR       := $(PART_DIR)/tb
export CHECKS_DIR := $(PART_DIR)/checks
NETLIST_ISO_DIR := $(PART_DIR)/checks_netlist
SCAN_DIR        := $(PART_DIR)/checks_scan/scan
SKEW_DIR        := $(PART_DIR)/checks_scan/skew
SKEW_SDC        := $(PART_SDC)
DOMAINS_DIR     := $(PART_DIR)/checks_domains
RING_PAIR_DIR   := $(PART_DIR)/ring_pair
SIGNOFF_START   ?= build/release-1.1/checked
PART_CHECKS     ?= check-lef-grade check-lef-grade-bad check-lef-2.0 check-bumps check-bumps-bad check-spares check-spares-bad \
                   check-bench-period
SIGNOFF_NAME        := $(basename $(notdir $(CONFIG)))
SCAN_FINAL          := $(FINAL_DIR)/final
SKEW_FINAL          := $(FINAL_DIR)/final
NETLIST_ISO_NETLIST := $(FINAL_DIR)/final/$(TOP).v

.PHONY: help
help:
	@echo "make ci          checks of every landing (README, section Tests)"
	@echo "make bench       testbench runs in Verilator"
	@echo "make model       Murphi models of the protocol and the pipeline"
	@echo "make checks      four-state checks: reset, isolation, MBIST"
	@echo "make place       synthesis through detailed placement"
	@echo "make signoff     the layout, the sign-off command and own checks of the"
	@echo "                 0.8 GHz part (GRADE=g900: the 0.9 GHz part)"
	@echo "make release-3.0 release 3.0 rebuilt from its commit against its digests"
	@echo "make release-4.0 release 4.1 rebuilt from its commit against 4.0's digests"
	@echo "make check-digest-5.1  the part's layout against the digests of release 5.1"
	@echo "make check-digest-5.0  the derivative's layout against the digests of release 5.0"

# ----------------------------------------------------------------------------
# Tool rules
# ----------------------------------------------------------------------------
include tools/synth.mk
include tools/layout.mk
include tools/checks.mk
include upf/upf.mk
include model/model.mk
include tools/sim.mk
include tools/tx_fifo.mk
include tools/scan.mk
include tools/skew.mk
include tb/bench.mk
include tb/power_modes.mk
include tools/ring_pair.mk
include releases/releases.mk
include tests/cases/lef_compare.mk
include scripts/pin_order.mk

# ----------------------------------------------------------------------------
# Layout targets
# ----------------------------------------------------------------------------
.PHONY: place place-global check-floorplan picture
place-global: layout-place-global
place: layout-place

FLOORPLAN_ARGS ?=
check-floorplan: layout-place $(FINAL_DIR)/final/$(TOP).def
	$(PYTHON_EXE) scripts/check_floorplan.py --def $(BUILD_DIR)/place_detail/$(TOP).def \
	  --scan-def $(BUILD_DIR)/scan/$(TOP).def --final-def $(FINAL_DIR)/final/$(TOP).def $(FLOORPLAN_ARGS)
	$(PYTHON_EXE) tests/cases/check_floorplan_mutants.py --def $(BUILD_DIR)/place_detail/$(TOP).def \
	  --scan-def $(BUILD_DIR)/scan/$(TOP).def --final-def $(FINAL_DIR)/final/$(TOP).def \
	  --work $(PART_DIR)/check_floorplan $(FLOORPLAN_ARGS)

# The README picture is generated: this rule writes it, and says so inside it
PICTURE_STAGE ?= place_detail
PICTURE_NAME  ?= oec_top_5_1
PICTURE_DIR    = $(if $(filter final,$(PICTURE_STAGE)),$(FINAL_DIR),$(BUILD_DIR))
picture: $(PICTURE_DIR)/$(PICTURE_STAGE)/$(TOP).def
	QT_QPA_PLATFORM=offscreen STAGE=$(PICTURE_STAGE) RESULTS_DIR=$(PICTURE_DIR) \
	  openroad -no_init -no_splash -exit flow/picture.tcl
	convert $(PICTURE_DIR)/$(PICTURE_STAGE)/layout.png -resize 420x -strip -colors 64 $(PICTURE_DIR)/picture.png
	convert $(PICTURE_DIR)/picture.png -set comment "generated by make picture from the $(PICTURE_STAGE) stage" \
	  doc/images/$(PICTURE_NAME)_$(PICTURE_STAGE).png

# The committed bump map must be the one that the grid gives
.PHONY: check-bumps
check-bumps: $(BUMPS_DEF)
	mkdir -p $(PART_DIR)
	$(PYTHON_EXE) scripts/bump_map.py --def $< $(BUMPS_ARGS) --output $(PART_DIR)/bumps.toml
	diff <(grep -v '^#' $(BUMPS_MAP)) <(grep -v '^#' $(PART_DIR)/bumps.toml)

# SLVT share of the logic cells, two cases that must fail on the share and one
# with SLVT fillers that must pass
VT_BAD_CASES := tests/cases/vt_share_slvt.def tests/cases/vt_share_hidden_slvt.def
.PHONY: check-vt
check-vt: layout-place
	python3 scripts/vt_share.py $(BUILD_DIR)/place_detail/$(TOP).def
	mkdir -p $(PART_DIR)/vt_bad
	for bad in $(VT_BAD_CASES); do \
	  ! python3 scripts/vt_share.py $$bad > $(PART_DIR)/vt_bad/$$(basename $$bad .def).log || exit 1; \
	  grep -q 'FAIL SLVT share' $(PART_DIR)/vt_bad/$$(basename $$bad .def).log || exit 1; done
	python3 scripts/vt_share.py tests/cases/vt_share_slvt_fill.def

# Every bench run of the sign-off run at the part's period, which must not
# also be read as the other part's
bench_period_runs = cmds=$$(ls build/signoff/$(SIGNOFF_NAME)/bench/run.*.log.cmd); \
  total=$$(echo "$$cmds" | wc -l); \
  found=$$(grep -l -E -- '\+period_ns=$(1)( |$$)' $$cmds | wc -l); \
  echo "bench runs at $(1) ns: $$found of $$total"; test $$total -gt 0 -a $$found -eq $$total
.PHONY: check-bench-period
check-bench-period:
	$(call bench_period_runs,$(BENCH_PERIOD))
	! { $(call bench_period_runs,$(OTHER_PERIOD)); }

# Spare cells of the final layout, against the committed list, and bad wiring
# that must fail
.PHONY: check-spares check-spares-bad spare-list
SPARE_LIST ?= doc/spare_cells.csv
SPARE_USED ?=
check-spares: $(FINAL_DIR)/final/$(TOP).def
	mkdir -p $(PART_DIR)
	python3 scripts/spare_list.py --def $< $(SPARE_USED) --out $(PART_DIR)/spare_cells.csv
	diff <(grep -v '^#' $(SPARE_LIST)) <(grep -v '^#' $(PART_DIR)/spare_cells.csv)

check-spares-bad: $(FINAL_DIR)/final/$(TOP).def
	python3 tests/cases/spare_list_mutants.py --def $< $(SPARE_USED) --work $(PART_DIR)/spare_mutants

spare-list: $(FINAL_DIR)/final/$(TOP).def
	python3 scripts/spare_list.py --def $< $(SPARE_USED) --out $(SPARE_LIST)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
.PHONY: views check-views
views: layout-views

SIGNOFF_REPORT ?= build/signoff/$(SIGNOFF_NAME)/report.json
HANDOFF_SPEF   ?= $(VIEWS_DIR)/$(TOP).spef
HANDOFF_BAD    := $(VIEWS_DIR)/mutants/sdc
check_handoff   = python3 scripts/check_handoff_sdc.py --views $(VIEWS_DIR) --spef '$(HANDOFF_SPEF)' \
                  --report $(SIGNOFF_REPORT) --def $(FINAL_DIR)/final/$(TOP).def --jobs $(SIGNOFF_JOBS)

# The views against the RTL ports, the final die and the sign-off slack, then
# bad views that must fail
check-views: views
	python3 scripts/check_views.py --rtl $(TOP_RTL) --top $(TOP) $(VIEWS_ARGS) --def $(FINAL_DIR)/final/$(TOP).def \
	  --lef $(VIEWS_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),--lib $(VIEWS_DIR)/$(TOP)_$(corner).lib)
	python3 tests/cases/check_views_mutants.py --def $(FINAL_DIR)/final/$(TOP).def \
	  --lef $(VIEWS_DIR)/$(TOP).lef --lib $(VIEWS_DIR)/$(TOP)_SS.lib --work $(VIEWS_DIR)/mutants \
	  --rtl $(TOP_RTL) --top $(TOP) $(VIEWS_ARGS)
	$(check_handoff) --design $(TOP) --modes $(HANDOFF_MODES) --corners $(VIEW_CORNERS)
	mkdir -p $(HANDOFF_BAD)
	sed -f tests/cases/handoff_sdc_renamed_port.sed $(VIEWS_DIR)/$(TOP)_func.sdc > $(HANDOFF_BAD)/$(TOP)_func.sdc
	! cmp -s $(VIEWS_DIR)/$(TOP)_func.sdc $(HANDOFF_BAD)/$(TOP)_func.sdc
	! $(check_handoff) --design $(TOP) --sdc-dir $(HANDOFF_BAD) --logs $(HANDOFF_BAD) --modes func --corners SS > $(HANDOFF_BAD)/check.log
	grep 'unmatched object' $(HANDOFF_BAD)/check.log
	$(MAKE) check-ring-sdc check-ring-sdc-bad RING_PAIR_BLOCK_LIB=$(VIEWS_DIR)/$(TOP)_SS.lib

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------
.PHONY: signoff-function signoff-early
signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(SIGNOFF_NAME)_function -j $(SIGNOFF_JOBS)

signoff-early: layout-place
	signoff run $(CONFIG) --early $(BUILD_DIR)/place_detail/$(TOP).def --out build/signoff/$(SIGNOFF_NAME)_early -j $(SIGNOFF_JOBS)

# The layout to GDS, release 1.1 rebuilt for the frozen pins and outline, the
# whole sign-off run of the part and the project's own checks. RECORD=--record
# writes the figures to runs/signoff.csv.
RECORD ?=
.PHONY: signoff own-checks
signoff: layout-final $(SYNTH_NETLIST) $(SIGNOFF_START)
	status=0; signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(RECORD) || status=$$?; \
	  $(MAKE) own-checks || status=1; \
	  $(MAKE) signoff-power-modes || status=1; exit $$status

# Both 8-bank parts add the abstract and bump map against release 1.1's, the
# spare cells and the bench period of the part. The derivative leaves out the
# checks of the switched region and the abstracts of older releases.
OWN_CHECKS ?= checks check-isolation-netlist check-isolation-netlist-bad check-scan check-scan-bad \
    check-skew check-skew-bad check-floorplan check-domains check-domains-bad
own-checks: $(OWN_CHECKS) $(PART_CHECKS) $(UPF_FINAL)
	python3 scripts/vt_share.py $(FINAL_DIR)/final/$(TOP).def --upf $(UPF_FINAL)
	$(PYTHON_EXE) scripts/domain_utilization.py --def $(FINAL_DIR)/final/$(TOP).def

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
ifeq ($(GRADE),b4)
leakage-domains leakage-domains-bad:
	@echo "$@: no object in $(TOP), which has one power domain; its power is the sign-off's"
else
leakage-domains: $(UPF_FINAL)
	$(PYTHON_EXE) scripts/leakage_domains.py --upf $(UPF_FINAL) $(POWER_SIGNOFF_DIR)/$(SIGNOFF_NAME)/power \
	  $(foreach mode,$(POWER_MODES),$(POWER_SIGNOFF_DIR)/$(notdir $(POWER_PREFIX))$(mode)_power/power)

leakage-domains-bad: $(UPF_FINAL)
	$(PYTHON_EXE) tests/cases/leakage_domains_bad.py --upf $(UPF_FINAL) --power $(POWER_SIGNOFF_DIR)/$(SIGNOFF_NAME)/power \
	  --work $(PART_DIR)/leakage_bad
endif

# Routed length of the bank crossbar in this layout and in the older one; the
# placed DEF, which has no routes, must fail
.PHONY: crossbar-length
crossbar-length: $(FINAL_DIR)/final/$(TOP).def $(OLDER_LAYOUT)/$(OLDER_TOP).def $(BUILD_DIR)/place_detail/$(TOP).def
	python3 scripts/crossbar_length.py --def $(FINAL_DIR)/final/$(TOP).def
	python3 scripts/crossbar_length.py --def $(OLDER_LAYOUT)/$(OLDER_TOP).def
	! python3 scripts/crossbar_length.py --def $(BUILD_DIR)/place_detail/$(TOP).def

# ----------------------------------------------------------------------------
# Timing reports on the sign-off parasitics
# ----------------------------------------------------------------------------
# One session per corner and mode, with the sign-off run's parasitics and the
# libraries that it reads, after `make signoff`
SIGNOFF_OUT   ?= build/signoff/$(SIGNOFF_NAME)
TIMING_DIR    ?= $(PART_DIR)/timing
NLDM_DIR      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
signoff_libs   = $(foreach vt,RVT LVT SLVT,$(NLDM_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(NLDM_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                 $(NLDM_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(NLDM_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                 $(NLDM_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
                 $(NLDM_DIR)/fakeram_256x128.lib $(NLDM_DIR)/fakeram_256x64.lib
timing_session = TIMING_TOP=$(TOP) TIMING_NETLIST=$(FINAL_DIR)/final/$(TOP).v TIMING_SPEF=$(SIGNOFF_OUT)/parasitics/$(1).spef \
                 TIMING_LIBERTY="$(call signoff_libs,$(1))" TIMING_CORNER=$(1) TIMING_MODE=$(2) \
                 TIMING_SDC="$(PERIOD_SDC) constraints/oec_top_$(2).sdc constraints/oec_top_drivers.sdc constraints/oec_top.sdc"

.PHONY: macro-clock-paths
macro-clock-paths:
	mkdir -p $(TIMING_DIR)
	for corner in SS FF; do \
	  $(call timing_session,$${corner},func) sta -no_init -no_splash -threads 4 -exit scripts/macro_clock_paths.tcl \
	    > $(TIMING_DIR)/macro_clock_$$corner.log 2>&1 || { tail -5 $(TIMING_DIR)/macro_clock_$$corner.log; exit 1; }; \
	  sed -n '/^SRAM clock pins/,$$p' $(TIMING_DIR)/macro_clock_$$corner.log; done

# Earliest and latest clk sinks at SS, each with its tree path, and the SRAM
# clock taps. SINK_PINS adds the tree paths of other clock pins.
SINK_PINS ?=
export SINK_PINS
.PHONY: clock-sink-paths
clock-sink-paths:
	mkdir -p $(TIMING_DIR)
	$(call timing_session,SS,func) TIMING_DEF=$(FINAL_DIR)/final/$(TOP).def \
	  sta -no_init -no_splash -threads 4 -exit scripts/clock_sink_paths.tcl \
	  > $(TIMING_DIR)/clock_sinks_SS.log 2>&1 || { tail -5 $(TIMING_DIR)/clock_sinks_SS.log; exit 1; }
	sed -n '1,45p' $(TIMING_DIR)/clock_sinks_SS.log

# ----------------------------------------------------------------------------
# Setup classes on the sign-off parasitics
# ----------------------------------------------------------------------------
# One OpenROAD session a mode on a sign-off run's own database and SS
# parasitics. Where the sign-off mended a kit library (the clock gate's
# falling arc), its copy is read. Each session must give the run's worst
# setup slack of its mode. CLASS_SIGNOFF names another run and CLASS_LAYOUT
# the layout that it signed off.
CLASS_SIGNOFF ?= $(SIGNOFF_OUT)
CLASS_LAYOUT  ?= $(FINAL_DIR)/final/$(TOP).def
CLASS_MODES   ?= func func_off
CLASS_DETAIL  ?= 40
CLASS_DIR     ?= $(PART_DIR)/classes_signoff
CLASS_TABLE   ?= $(CLASS_DIR)/classes.txt
class_libs     = $(foreach lib,$(call signoff_libs,SS),$(or $(wildcard $(CLASS_SIGNOFF)/liberty$(realpath $(lib))),$(lib)))
mode_sdcs      = python3 -c 'import sys, tomllib; modes = {mode["name"]: mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]}; \
                 sys.exit(f"path-classes-signoff: no mode {sys.argv[2]} in {sys.argv[1]}") if sys.argv[2] not in modes else print(" ".join(modes[sys.argv[2]]))' \
                 $(CONFIG) $(1)

.PHONY: path-classes-signoff path-classes-signoff-bad
path-classes-signoff:
	mkdir -p $(CLASS_DIR) $(dir $(CLASS_TABLE))
	for mode in $(CLASS_MODES); do \
	  rm -f $(CLASS_DIR)/$$mode.txt; \
	  sdcs=$$($(call mode_sdcs,$$mode)) || exit 1; \
	  TIMING_TOP=$(TOP) TIMING_DB=$(CLASS_SIGNOFF)/layout/final.odb TIMING_SPEF=$(CLASS_SIGNOFF)/parasitics/SS.spef \
	    TIMING_LIBERTY="$(class_libs)" TIMING_CORNER=SS TIMING_MODE=$$mode TIMING_SDC="$$sdcs" \
	    CLASS_REPORT=$(CLASS_SIGNOFF)/report.json CLASS_MARGIN=$(CLASS_MARGIN) CLASS_DETAIL=$(CLASS_DETAIL) \
	    CLASS_TABLE=$(CLASS_DIR)/$$mode.txt \
	    openroad -no_init -no_splash -threads 4 -exit scripts/path_classes_signoff.tcl > $(CLASS_DIR)/$$mode.log 2>&1 \
	    || { tail -5 $(CLASS_DIR)/$$mode.log; exit 1; }; \
	  test -s $(CLASS_DIR)/$$mode.txt || { echo "path-classes-signoff: no table of mode $$mode"; exit 1; }; \
	  sed -n '1,/^Worst path/p' $(CLASS_DIR)/$$mode.txt; done
	{ echo "Setup path classes of $(TOP) at SS on the sign-off's parasitics"; \
	  echo "Generated by make$(if $(GRADE), GRADE=$(GRADE)) path-classes-signoff (scripts/path_classes_signoff.tcl)"; \
	  echo "Layout: $(CLASS_LAYOUT)"; \
	  echo "Sign-off run: $(CLASS_SIGNOFF) (layout/final.odb, parasitics/SS.spef, report.json)"; \
	  for mode in $(CLASS_MODES); do echo; cat $(CLASS_DIR)/$$mode.txt; done; } > $(CLASS_TABLE)

# Bad inputs, each of which must stop the table: a run without its SS
# parasitics, a mode that the configuration lacks, and a run whose recorded
# worst slack the session does not give
CLASS_BAD := $(CLASS_DIR)/bad
define CLASS_SHIFTED
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["setup_slack_func_SS_ns"] += 0.001
json.dump(report, open(sys.argv[2], "w"))
endef
export CLASS_SHIFTED
path-classes-signoff-bad:
	rm -rf $(CLASS_BAD)
	mkdir -p $(CLASS_BAD)/no_spef/parasitics $(CLASS_BAD)/other_worst/parasitics
	ln -s $(abspath $(CLASS_SIGNOFF))/layout $(abspath $(CLASS_SIGNOFF))/report.json $(CLASS_BAD)/no_spef
	! $(MAKE) --no-print-directory path-classes-signoff CLASS_SIGNOFF=$(CLASS_BAD)/no_spef CLASS_MODES=func \
	  CLASS_DIR=$(CLASS_BAD)/no_spef CLASS_TABLE=$(CLASS_BAD)/no_spef/classes.txt > $(CLASS_BAD)/no_spef.log 2>&1
	grep 'SS.spef not found' $(CLASS_BAD)/no_spef.log
	! $(MAKE) --no-print-directory path-classes-signoff CLASS_MODES=func_none \
	  CLASS_DIR=$(CLASS_BAD)/no_mode CLASS_TABLE=$(CLASS_BAD)/no_mode/classes.txt > $(CLASS_BAD)/no_mode.log 2>&1
	grep 'no mode func_none' $(CLASS_BAD)/no_mode.log
	ln -s $(abspath $(CLASS_SIGNOFF))/layout $(wildcard $(abspath $(CLASS_SIGNOFF))/liberty) $(CLASS_BAD)/other_worst
	ln -s $(abspath $(CLASS_SIGNOFF))/parasitics/SS.spef $(CLASS_BAD)/other_worst/parasitics
	python3 -c "$$CLASS_SHIFTED" $(CLASS_SIGNOFF)/report.json $(CLASS_BAD)/other_worst/report.json
	! $(MAKE) --no-print-directory path-classes-signoff CLASS_SIGNOFF=$(CLASS_BAD)/other_worst CLASS_MODES=func \
	  CLASS_DIR=$(CLASS_BAD)/other_worst CLASS_TABLE=$(CLASS_BAD)/other_worst/classes.txt > $(CLASS_BAD)/other_worst.log 2>&1
	grep 'worst setup slack .* sign-off' $(CLASS_BAD)/other_worst.log
	test ! -e $(CLASS_BAD)/no_spef/classes.txt -a ! -e $(CLASS_BAD)/no_mode/classes.txt -a ! -e $(CLASS_BAD)/other_worst/classes.txt
	@echo "path-classes-signoff-bad: every bad input stopped the table"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci ci-8bank ci-b4 checks
checks: check-sims check-bad-inputs check-ring-pair check-ring-pair-bad

# The function checks and the flow through placement run for the 0.9 GHz
# part, whose constraints the layout is closed at, and the bench runs at the
# 0.8 GHz part's period as well. The derivative gets the same checks of its
# own.
# The two parts run side by side, each at the counts it has alone: 4
# sign-off jobs, 4 threads a tool, 8 in layout (16 threads only while both
# lay out). They share no target and no folder but build/stamps, whose
# stamps scripts/stamp.sh writes whole. The derivative's pin order is held
# to the 8-bank final DEF, so it is checked once both parts have ended.
CI_LOGS  := build/ci
CI_JOBS  := SIGNOFF_JOBS=4
CI_PARTS := ci-8bank ci-b4

# One step of a part, timed: $(call ci_step,MAKE ARGUMENTS)
ci_step = @start=$$SECONDS; $(MAKE) $(CI_JOBS) $(1); echo "ci: make $(1): $$((SECONDS - start)) s"

ci-8bank:
	$(call ci_step,GRADE=g900 ci-grade)
	$(call ci_step,GRADE=g900 check-digest-5.1 check-digest-5.1-bad)
	$(call ci_step,GRADE=g900 check-region-assign check-region-assign-bad)
	$(call ci_step,tx-fifo-bench tx-fifo-bench-bad)
	$(call ci_step,bench)

ci-b4:
	$(call ci_step,GRADE=b4 ci-grade)
	$(call ci_step,GRADE=b4 check-digest-5.1 check-digest-5.1-bad check-digest-5.0)

ci:
	@mkdir -p $(CI_LOGS)
	@$(MAKE) -j2 -k --no-print-directory $(CI_PARTS:%=%-logged)
	$(call ci_step,GRADE=b4 check-pin-order check-pin-order-bad)
	@echo "ci: every check passed"

# One part in its own log, at -j1 as when run alone. A failed part's log
# tail is printed.
.PHONY: $(CI_PARTS:%=%-logged)
$(CI_PARTS:%=%-logged): %-logged:
	@echo "ci: $* started, log $(CI_LOGS)/$*.log"
	@start=$$SECONDS; status=0; \
	  $(MAKE) -j1 --no-print-directory $* > $(CI_LOGS)/$*.log 2>&1 < /dev/null || status=$$?; \
	  echo "ci: $* ended with exit status $$status after $$((SECONDS - start)) s"; \
	  if [ $$status -ne 0 ]; then \
	    echo "ci: FAIL $*, last lines of $(CI_LOGS)/$*.log:"; tail -n 60 $(CI_LOGS)/$*.log; exit 1; fi

.PHONY: ci-grade
ci-grade: signoff-function bench-power-modes check-placed check-placed-faults check-floorplan check-bumps check-bumps-bad \
    check-vt equivalence signoff-early checks

.PHONY: clean
clean:
	rm -rf build/*
