# ============================================================================
# layout.mk  Layout stages of oec_top run by laypnr
# ============================================================================

include scripts/stamps.mk

LAYPNR         ?= laypnr
LAYOUT_DIR     ?= build/oec_top
FINAL_DIR      ?= $(LAYOUT_DIR)
LAYOUT_NETLIST ?= build/oec_top/synth/$(TOP).v
LAYOUT_SDC     ?= constraints/oec_top_flow.sdc
LAYOUT_THREADS ?= 4
POWER_LIMITS   ?= signoff/oec_top.limits.toml

# A part with a flow of its own (PART_FLOW) gives its settings, which
# flow/settings.tcl reads last, and the stage scripts that differ
TOP            ?= oec_top
PART_FLOW      ?=
export PART_SETTINGS := $(wildcard $(PART_FLOW)/settings.tcl)
stage_script    = $(or $(wildcard $(PART_FLOW)/$(1).tcl),flow/$(1).tcl)

LAYOUT_COMMON  := flow/settings.tcl $(PART_SETTINGS)
LAYOUT_SUPPLY  := flow/region_supply.tcl
LAYOUT_SDCS    := $(wildcard $(sort $(LAYOUT_SDC) constraints/oec_top_flow.sdc) $(dir $(LAYOUT_SDC))$(TOP)_period.sdc \
                  constraints/oec_top_period.sdc constraints/oec_top_drivers.sdc constraints/oec_top.sdc)
LAYOUT_TIMING  := flow/timing.tcl $(LAYOUT_SDCS)
LAYOUT_CORNERS := flow/corners.tcl $(LAYOUT_SDCS)
LAYOUT_SCAN    := flow/scan_trace.tcl

OPENROAD       ?= openroad
GDS_PYTHON     ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7

# A script that reads a layout database, which only laypnr reads
LAYOUT_SCRIPT   = $(LAYPNR) -no_init -no_splash -threads 1 -exit

# ----------------------------------------------------------------------------
# Stage command: $(call layout_stage,SCRIPT[,FOLDER])
# ----------------------------------------------------------------------------
# The folder is the script's name unless given. The pdn stage sizes the macro
# rings from the macro power of the sign-off limits in POWER_LIMITS.
define layout_stage
	mkdir -p $(LAYOUT_DIR)/$(or $(2),$(1))
	RESULTS_DIR=$(LAYOUT_DIR) SYNTH_NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) POWER_LIMITS=$(POWER_LIMITS) \
	  $(LAYPNR) -no_init -no_splash -threads $(LAYOUT_THREADS) \
	  -log $(LAYOUT_DIR)/$(or $(2),$(1))/$(1).log -exit $(call stage_script,$(1))
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(LAYOUT_DIR)/floorplan/$(TOP).odb: $(call stamped,$(call stage_script,floorplan) $(call stage_script,pins) flow/pin_positions.txt $(LAYOUT_COMMON) $(LAYOUT_NETLIST))
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/pdn/$(TOP).odb: $(call stamped,$(call stage_script,pdn) flow/rail_ends.tcl $(POWER_LIMITS) $(LAYOUT_COMMON) $(LAYOUT_SUPPLY) $(LAYOUT_DIR)/floorplan/$(TOP).odb)
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/tapcell/$(TOP).odb: $(call stamped,$(call stage_script,tapcell) $(LAYOUT_COMMON) $(LAYOUT_SUPPLY) $(LAYOUT_DIR)/pdn/$(TOP).odb)
	$(call layout_stage,tapcell)

$(LAYOUT_DIR)/scan/$(TOP).odb: $(call stamped,$(call stage_script,scan) $(LAYOUT_COMMON) $(LAYOUT_SUPPLY) $(LAYOUT_DIR)/tapcell/$(TOP).odb)
	$(call layout_stage,scan)

$(LAYOUT_DIR)/place_global/$(TOP).odb: $(call stamped,$(call stage_script,place_global) flow/spare_cells.tcl $(LAYOUT_COMMON) $(LAYOUT_TIMING) $(LAYOUT_DIR)/scan/$(TOP).odb)
	$(call layout_stage,place_global)

$(LAYOUT_DIR)/place_detail/$(TOP).odb: $(call stamped,$(call stage_script,place_detail) $(LAYOUT_COMMON) $(LAYOUT_SUPPLY) $(LAYOUT_TIMING) $(LAYOUT_DIR)/place_global/$(TOP).odb)
	$(call layout_stage,place_detail)

$(LAYOUT_DIR)/scan_stitch/$(TOP).odb $(LAYOUT_DIR)/scan_stitch/$(TOP).def &: $(call stamped,$(call stage_script,scan_stitch) $(LAYOUT_SCAN) $(LAYOUT_COMMON) $(LAYOUT_SUPPLY) $(LAYOUT_TIMING) $(LAYOUT_DIR)/place_detail/$(TOP).odb)
	$(call layout_stage,scan_stitch)

$(LAYOUT_DIR)/cts/$(TOP).odb $(LAYOUT_DIR)/cts/$(TOP).def &: $(call stamped,$(call stage_script,cts) $(LAYOUT_SCAN) $(LAYOUT_COMMON) $(LAYOUT_SUPPLY) $(LAYOUT_CORNERS) $(LAYOUT_DIR)/scan_stitch/$(TOP).odb)
	$(call layout_stage,cts)

$(LAYOUT_DIR)/route/$(TOP).odb $(LAYOUT_DIR)/route/$(TOP).def &: $(call stamped,$(call stage_script,route) $(LAYOUT_COMMON) $(LAYOUT_SUPPLY) $(LAYOUT_CORNERS) $(LAYOUT_DIR)/cts/$(TOP).odb)
	$(call layout_stage,route)

$(LAYOUT_DIR)/final/$(TOP).odb $(LAYOUT_DIR)/final/$(TOP).def $(LAYOUT_DIR)/final/$(TOP).v &: $(call stamped,$(call stage_script,finish) $(LAYOUT_SCAN) $(LAYOUT_COMMON) $(LAYOUT_SUPPLY) $(LAYOUT_CORNERS) $(LAYOUT_DIR)/route/$(TOP).odb)
	$(call layout_stage,finish,final)

# DEFs for the open tools come with their stage's database. The later stages
# name them as targets of their own recipe, so that make sees a new DEF at once.
$(LAYOUT_DIR)/pdn/$(TOP).def: $(LAYOUT_DIR)/pdn/$(TOP).odb
$(LAYOUT_DIR)/scan/$(TOP).def: $(LAYOUT_DIR)/scan/$(TOP).odb
$(LAYOUT_DIR)/place_detail/$(TOP).def: $(LAYOUT_DIR)/place_detail/$(TOP).odb
$(LAYOUT_DIR)/final/$(TOP).spef: $(LAYOUT_DIR)/final/$(TOP).odb

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
# The fakeram macros ship no layout, so their cells stay empty outlines
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_DIR)/final/$(TOP).gds: $(call stamped,$(FINAL_DIR)/final/$(TOP).def scripts/merge_gds.py)
	$(GDS_PYTHON) scripts/merge_gds.py --def $(FINAL_DIR)/final/$(TOP).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --allow-empty 'fakeram_.*' --out $@ > $(FINAL_DIR)/final/merge_gds.log 2>&1 \
	  || { tail -5 $(FINAL_DIR)/final/merge_gds.log; rm -f $@; exit 1; }
	@tail -1 $(FINAL_DIR)/final/merge_gds.log

$(FINAL_DIR)/final/layout.png: $(FINAL_DIR)/final/$(TOP).def flow/picture.tcl
	STAGE=final RESULTS_DIR=$(FINAL_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/picture.tcl \
	  > $(FINAL_DIR)/final/picture.log 2>&1 || { tail -5 $(FINAL_DIR)/final/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
VIEWS_DIR     ?= $(FINAL_DIR)/views
VIEWS_SDC     ?= constraints/oec_top_views.sdc
VIEW_CORNERS  := SS TT FF
VIEW_COPIES   := v gds upf
SIGNOFF_TOML  ?= signoff/oec_top.toml

# Session command: $(call view_session,VIEW,LOG)
define view_session
	mkdir -p $(VIEWS_DIR)
	VIEW=$(1) RESULTS_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) SDC_FILE=$(VIEWS_SDC) \
	  $(LAYPNR) -no_init -no_splash -threads $(LAYOUT_THREADS) \
	  -log $(VIEWS_DIR)/$(2).log -exit flow/views.tcl || { rm -f $@; exit 1; }
endef

$(VIEWS_DIR)/$(TOP).lef: $(call stamped,flow/views.tcl $(LAYOUT_COMMON) $(FINAL_DIR)/final/$(TOP).odb)
	$(call view_session,lef,lef)

# One session a corner, so that no model takes another corner's delays
$(VIEWS_DIR)/$(TOP)_%.lib: $(call stamped,flow/views.tcl $(LAYOUT_COMMON) $(sort $(VIEWS_SDC) constraints/oec_top_views.sdc) \
    $(sort $(dir $(VIEWS_SDC))$(TOP)_period.sdc constraints/oec_top_period.sdc) constraints/oec_top.sdc \
    $(FINAL_DIR)/final/$(TOP).odb $(VIEWS_DIR)/$(TOP).spef)
	$(call view_session,$*,lib_$*)

# The open extractor with the kit's cut resistances, as sign-off extracts. The
# router's own extraction reads about 8 % more wire capacitance.
$(VIEWS_DIR)/$(TOP).spef: $(call stamped,flow/views_spef.tcl $(LAYOUT_COMMON) $(FINAL_DIR)/final/$(TOP).def)
	mkdir -p $(VIEWS_DIR)
	RESULTS_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	  $(OPENROAD) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/views_spef.tcl \
	  > $(VIEWS_DIR)/spef.log 2>&1 || { tail -5 $(VIEWS_DIR)/spef.log; rm -f $@; exit 1; }
	@tail -1 $(VIEWS_DIR)/spef.log

# The UPF is the one written for the final netlist (upf/upf.mk)
$(addprefix $(VIEWS_DIR)/$(TOP).,$(VIEW_COPIES)): $(VIEWS_DIR)/$(TOP).%: $(FINAL_DIR)/final/$(TOP).%
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------
# Modes and their constraint files are those of the sign-off configuration
signoff_modes = $(shell python3 -c 'import tomllib; modes = tomllib.load(open("$(SIGNOFF_TOML)", "rb"))["mode"]; print(" ".join($(1)))' 2>/dev/null || echo PARSE_ERROR)
HANDOFF_MODES := $(call signoff_modes,mode["name"] for mode in modes)
HANDOFF_SDCS  := $(call signoff_modes,sorted({file for mode in modes for file in mode["sdc"]}))
handoff_sdc    = $(call signoff_modes,next(mode["sdc"] for mode in modes if mode["name"] == "$(1)"))

$(foreach mode,$(HANDOFF_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc): $(VIEWS_DIR)/$(TOP)_%.sdc: \
    $(call stamped,flow/handoff_sdc.tcl $(LAYOUT_COMMON) $(HANDOFF_SDCS) \
    $(FINAL_DIR)/final/$(TOP).odb $(VIEWS_DIR)/$(TOP).spef)
	mkdir -p $(VIEWS_DIR)
	MODE=$* MODE_SDC="$(call handoff_sdc,$*)" RESULTS_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	  $(LAYPNR) -no_init -no_splash -threads $(LAYOUT_THREADS) \
	  -log $(VIEWS_DIR)/sdc_$*.log -exit flow/handoff_sdc.tcl || { rm -f $@; exit 1; }

VIEW_FILES := $(VIEWS_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) \
              $(foreach mode,$(HANDOFF_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) \
              $(addprefix $(VIEWS_DIR)/$(TOP).,$(VIEW_COPIES) spef)

.PHONY: layout-floorplan layout-pdn layout-tapcell layout-scan layout-place-global layout-place
.PHONY: layout-scan-stitch layout-cts layout-route layout-final layout-views
layout-floorplan:    $(LAYOUT_DIR)/floorplan/$(TOP).odb
layout-pdn:          $(LAYOUT_DIR)/pdn/$(TOP).odb
layout-tapcell:      $(LAYOUT_DIR)/tapcell/$(TOP).odb
layout-scan:         $(LAYOUT_DIR)/scan/$(TOP).odb
layout-place-global: $(LAYOUT_DIR)/place_global/$(TOP).odb
layout-place:        $(LAYOUT_DIR)/place_detail/$(TOP).odb
layout-scan-stitch:  $(LAYOUT_DIR)/scan_stitch/$(TOP).odb
layout-cts:          $(LAYOUT_DIR)/cts/$(TOP).odb
layout-route:        $(LAYOUT_DIR)/route/$(TOP).odb
layout-final:        $(FINAL_DIR)/final/$(TOP).gds $(FINAL_DIR)/final/layout.png
layout-views:        $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Placement gate
# ----------------------------------------------------------------------------
.PHONY: check-placed check-placed-faults
check-placed: $(LAYOUT_DIR)/place_global/$(TOP).odb
	RESULTS_DIR=$(LAYOUT_DIR) STAGE=place_global SDC_FILE=$(LAYOUT_SDC) \
	  $(LAYPNR) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/check_placed.tcl

check-placed-faults: $(LAYOUT_DIR)/place_global/$(TOP).odb
	tests/cases/check_placed_faults.sh $(LAYPNR) $(LAYOUT_DIR) $(TOP)

# ----------------------------------------------------------------------------
# Region assignment around swapped clamps
# ----------------------------------------------------------------------------
# New buffers on a clamp's enable stay always-on and those on its data input
# join the region, with the clamp's two inputs swapped or not. The bad input
# brings back the rule that took pin A for the data input, which must fail.
REGION_ASSIGN_DIR := $(LAYOUT_DIR)/region_assign

.PHONY: check-region-assign check-region-assign-bad
check-region-assign: $(LAYOUT_DIR)/place_global/$(TOP).odb
	mkdir -p $(REGION_ASSIGN_DIR)
	RESULTS_DIR=$(LAYOUT_DIR) REGION_ASSIGN_OVERRIDE= \
	  $(LAYPNR) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit tests/cases/region_assign.tcl \
	  > $(REGION_ASSIGN_DIR)/region_assign.log 2>&1 || { tail -20 $(REGION_ASSIGN_DIR)/region_assign.log; exit 1; }
	grep '^region_assign:' $(REGION_ASSIGN_DIR)/region_assign.log
	grep -q '^region_assign: PASS' $(REGION_ASSIGN_DIR)/region_assign.log

check-region-assign-bad: $(LAYOUT_DIR)/place_global/$(TOP).odb
	mkdir -p $(REGION_ASSIGN_DIR)
	! RESULTS_DIR=$(LAYOUT_DIR) REGION_ASSIGN_OVERRIDE=tests/cases/region_assign_by_pin_name.tcl \
	  $(LAYPNR) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit tests/cases/region_assign.tcl \
	  > $(REGION_ASSIGN_DIR)/region_assign_bad.log 2>&1
	grep '^region_assign:' $(REGION_ASSIGN_DIR)/region_assign_bad.log
	grep -q 'swapped_enable buffer is region, not always-on' $(REGION_ASSIGN_DIR)/region_assign_bad.log
	grep -q 'swapped_data buffer is always-on, not region' $(REGION_ASSIGN_DIR)/region_assign_bad.log
	@echo "check-region-assign-bad: the pin-name rule puts both buffers of the swapped clamps on the wrong side"

# ----------------------------------------------------------------------------
# Timing by class
# ----------------------------------------------------------------------------
# Setup endpoints at SS in mode func by class, each layout with its own final
# extraction. OLDER_LAYOUT names the final stage folder of the release that
# the part replaces.
CLASS_MARGIN ?= 150
CLASS_SDCS    = $(PERIOD_SDC) constraints/oec_top_func.sdc constraints/oec_top_drivers.sdc constraints/oec_top.sdc

# $(call path_classes,FINAL FOLDER,LOG[,TOP])
OLDER_TOP     ?= oec_top
CLASS_RELEASE ?= 3_0
define path_classes
	mkdir -p $(dir $(2))
	CLASS_DB=$(1)/$(or $(3),$(TOP)).odb CLASS_SPEF=$(1)/$(or $(3),$(TOP)).spef CLASS_MARGIN=$(CLASS_MARGIN) CLASS_SDC="$(CLASS_SDCS)" \
	  $(LAYPNR) -no_init -no_splash -threads 4 -exit scripts/path_classes.tcl > $(2) 2>&1 \
	  || { tail -5 $(2); exit 1; }
	sed -n '/^path_classes:/,$$p' $(2)
endef

.PHONY: path-classes
path-classes: $(FINAL_DIR)/final/$(TOP).odb $(FINAL_DIR)/final/$(TOP).spef $(OLDER_LAYOUT)/$(OLDER_TOP).odb
	$(call path_classes,$(FINAL_DIR)/final,$(PART_DIR)/classes/release_$(CLASS_RELEASE).log)
	$(call path_classes,$(OLDER_LAYOUT),$(PART_DIR)/classes/release_$(OLDER_RELEASE).log,$(OLDER_TOP))

# ----------------------------------------------------------------------------
# Fan-out cone of tx_tready
# ----------------------------------------------------------------------------
# Registers, cells and levels that tx_tready reaches, in this layout and in
# the older one
.PHONY: tready-tree
tready-tree: $(FINAL_DIR)/final/$(TOP).odb $(OLDER_LAYOUT)/$(OLDER_TOP).odb
	mkdir -p $(PART_DIR)/classes
	for db in $^; do \
	  TREE_DB=$$db TREE_PORT=tx_tready $(LAYOUT_SCRIPT) scripts/port_tree.tcl > $(PART_DIR)/classes/tready_tree.log 2>&1 \
	    || { tail -5 $(PART_DIR)/classes/tready_tree.log; exit 1; }; \
	  echo "$$db:"; grep '^port_tree:' $(PART_DIR)/classes/tready_tree.log; done
