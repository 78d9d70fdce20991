# ============================================================================
# metal_eco.mk  Metal-only ECO of revision 3 on release 2.0 (laypnr)
# ============================================================================

include scripts/stamps.mk

LAYPNR         ?= laypnr
ECO3_DIR       := build/g900eco
ECO3_START     := build/g900/final
ECO3_PATCH     := eco/revision3_spares.patch
ECO3_COMMON    := flow/settings.tcl flow/region_supply.tcl
ECO3_SDCS      := constraints/g900/oec_top_period.sdc constraints/g900/oec_top_flow.sdc \
                  constraints/oec_top_drivers.sdc constraints/oec_top.sdc

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------
# Release 2.0 is built by a make of the grade alone and checked against its
# digests. The copy of the digests changes only when the layout does, so the
# stages below follow the start's content.
$(ECO3_DIR)/start.sha256: FORCE
	mkdir -p $(ECO3_DIR)
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) GRADE=g900 REVISION= release-2.0 \
	  > $(ECO3_DIR)/start.log 2>&1 || { tail -20 $(ECO3_DIR)/start.log; exit 1; }
	@tail -1 $(ECO3_DIR)/start.log
	cmp -s build/release-2.0.sha256 $@ || cp build/release-2.0.sha256 $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Stage command: $(call spare_stage,STAGE)
define spare_stage
	mkdir -p $(ECO3_DIR)/$(1)
	RESULTS_DIR=$(ECO3_DIR) ECO_DIR=$(ECO3_DIR) ECO_START=$(ECO3_START)/oec_top.odb ECO_PATCH=$(ECO3_PATCH) \
	  STITCHED_CHAINS=$(ECO3_START)/scan_chains.txt \
	  $(LAYPNR) -no_init -no_splash -threads $(LAYOUT_THREADS) \
	  -log $(ECO3_DIR)/$(1)/spare_$(1).log -exit flow/spare_$(1).tcl \
	  || { tail -20 $(ECO3_DIR)/$(1)/spare_$(1).log; exit 1; }
endef

$(ECO3_DIR)/rewire/oec_top.odb $(ECO3_DIR)/rewire/oec_top.v &: \
    $(call stamped,flow/spare_rewire.tcl $(ECO3_COMMON) $(ECO3_PATCH) $(ECO3_DIR)/start.sha256)
	$(call spare_stage,rewire)

$(ECO3_DIR)/route/oec_top.odb $(ECO3_DIR)/route/oec_top.def &: \
    $(call stamped,flow/spare_route.tcl flow/corners.tcl $(ECO3_COMMON) $(ECO3_SDCS) $(ECO3_DIR)/rewire/oec_top.odb)
	$(call spare_stage,route)

$(ECO3_DIR)/final/oec_top.odb $(ECO3_DIR)/final/oec_top.def $(ECO3_DIR)/final/oec_top.v &: \
    $(call stamped,flow/spare_finish.tcl flow/scan_trace.tcl flow/corners.tcl $(ECO3_COMMON) $(ECO3_SDCS) \
    $(ECO3_DIR)/route/oec_top.odb)
	$(call spare_stage,finish)
$(ECO3_DIR)/final/oec_top.spef: $(ECO3_DIR)/final/oec_top.odb

.PHONY: spare-eco
spare-eco: $(ECO3_DIR)/final/oec_top.gds

# ----------------------------------------------------------------------------
# Patch proof
# ----------------------------------------------------------------------------
# Sign-off proves the ECO netlist equal to the synthesis of revision 3. The
# netlist of release 2.0, the bad input here, must not be.
REV3_EQ_DIR := $(ECO3_DIR)/eqcheck

.PHONY: spare-equivalence spare-equivalence-bad
spare-equivalence: $(ECO3_DIR)/final/oec_top.v $(SYNTH_NETLIST)
	RTL_INCLUDE= RTL_DEFINES= tools/eqcheck/run.sh $(ECO3_DIR)/final/oec_top.v $(SYNTH_DIR)/stages \
	  $(REV3_EQ_DIR)/final $(RTL_FILES)

spare-equivalence-bad: $(ECO3_DIR)/start.sha256 $(SYNTH_NETLIST)
	mkdir -p $(REV3_EQ_DIR)
	! RTL_INCLUDE= RTL_DEFINES= tools/eqcheck/run.sh $(ECO3_START)/oec_top.v $(SYNTH_DIR)/stages \
	  $(REV3_EQ_DIR)/start $(RTL_FILES) > $(REV3_EQ_DIR)/start.log 2>&1
	grep -m 1 'Verdict' $(REV3_EQ_DIR)/start.log
