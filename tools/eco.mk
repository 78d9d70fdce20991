# ============================================================================
# eco.mk  Release 1.0 start database and the ECO stages
# ============================================================================

include scripts/stamps.mk

LAYPNR         ?= laypnr
LAYOUT_THREADS ?= 4

# ----------------------------------------------------------------------------
# Start database: release 1.0 rebuilt from its own commit
# ----------------------------------------------------------------------------
RELEASE_COMMIT := bdd0306e07885b96b5d3b8ad145ba9a9726d8646
RELEASE_DIR    := build/release-1.0
RELEASE_SRC    := $(RELEASE_DIR)/src
RELEASE_FINAL  := $(RELEASE_SRC)/build/oec_top/final

# The release's tree builds in a folder of its own with its own make, so
# nothing of the present tree leaks into it.
$(RELEASE_SRC)/Makefile:
	@git cat-file -e $(RELEASE_COMMIT)^{commit} 2>/dev/null || { \
	  echo "eco.mk: commit $(RELEASE_COMMIT) of release 1.0 is not in this checkout's history,"; \
	  echo "eco.mk: so the start database of the ECO can't be rebuilt. Fetch the full history"; \
	  echo "eco.mk: (git fetch --unshallow) and run make again."; exit 1; }
	rm -rf $(RELEASE_SRC)
	mkdir -p $(RELEASE_SRC)
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_SRC)

$(RELEASE_FINAL)/oec_top.gds: $(RELEASE_SRC)/Makefile
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -C $(RELEASE_SRC) layout-final \
	  LAYOUT_THREADS=$(LAYOUT_THREADS) > $(RELEASE_DIR)/build.log 2>&1 \
	  || { tail -20 $(RELEASE_DIR)/build.log; exit 1; }

$(RELEASE_FINAL)/oec_top.odb $(RELEASE_FINAL)/oec_top.def $(RELEASE_FINAL)/oec_top.v: $(RELEASE_FINAL)/oec_top.gds

# The rebuilt layout must be that of run r08. GDS dates are left out of the
# digest, since the writer stamps each write with its time.
$(RELEASE_DIR)/checked: $(RELEASE_FINAL)/oec_top.gds eco/release-1.0.sha256 scripts/gds_digest.py
	sha256sum $(RELEASE_FINAL)/oec_top.gds | tee $(RELEASE_DIR)/gds.sha256
	python3 scripts/gds_digest.py $(RELEASE_FINAL)/oec_top.gds > $(RELEASE_DIR)/digest.txt
	{ cut -d ' ' -f 1 $(RELEASE_DIR)/digest.txt | sed 's/$$/  oec_top.gds/'; \
	  cd $(RELEASE_FINAL) && sha256sum oec_top.def oec_top.v; } > $(RELEASE_DIR)/found.sha256
	diff eco/release-1.0.sha256 $(RELEASE_DIR)/found.sha256
	@echo "eco.mk: the rebuilt start database is the layout of run r08"
	touch $@

.PHONY: eco-start
eco-start: $(RELEASE_DIR)/checked

# ----------------------------------------------------------------------------
# ECO stages of revision 2
# ----------------------------------------------------------------------------
ECO_DIR    ?= build/eco
ECO_PATCH  := eco/revision2.patch
ECO_COMMON := flow/settings.tcl flow/region_supply.tcl flow/eco_common.tcl
ECO_SDCS   := constraints/oec_top_period.sdc constraints/oec_top_flow.sdc constraints/oec_top_drivers.sdc constraints/oec_top.sdc

# Stage command: $(call eco_stage,STAGE)
define eco_stage
	mkdir -p $(ECO_DIR)/$(1)
	RESULTS_DIR=$(ECO_DIR) ECO_DIR=$(ECO_DIR) ECO_START=$(RELEASE_FINAL)/oec_top.odb ECO_PATCH=$(ECO_PATCH) \
	  ECO_START_DRC=$(RELEASE_SRC)/build/oec_top/route/drc_check.rpt \
	  $(LAYPNR) -no_init -no_splash -threads $(LAYOUT_THREADS) \
	  -log $(ECO_DIR)/$(1)/$(1).log -exit flow/eco_$(1).tcl \
	  || { tail -20 $(ECO_DIR)/$(1)/$(1).log; exit 1; }
endef

$(ECO_DIR)/patch/oec_top.odb: $(call stamped,flow/eco_patch.tcl $(ECO_COMMON) $(ECO_PATCH) $(RELEASE_FINAL)/oec_top.odb) \
    $(RELEASE_DIR)/checked
	$(call eco_stage,patch)

$(ECO_DIR)/place/oec_top.odb: $(call stamped,flow/eco_place.tcl $(ECO_COMMON) $(ECO_DIR)/patch/oec_top.odb)
	$(call eco_stage,place)

$(ECO_DIR)/repair/oec_top.odb: $(call stamped,flow/eco_repair.tcl flow/corners.tcl $(ECO_COMMON) $(ECO_SDCS) \
    $(ECO_DIR)/place/oec_top.odb)
	$(call eco_stage,repair)

$(ECO_DIR)/route/oec_top.odb: $(call stamped,flow/eco_route.tcl flow/corners.tcl $(ECO_COMMON) $(ECO_SDCS) \
    $(ECO_DIR)/repair/oec_top.odb)
	$(call eco_stage,route)

# Fill and the final views come from the release's own finish stage, with
# the chains of the release as the reference
$(ECO_DIR)/final/oec_top.odb $(ECO_DIR)/final/oec_top.def $(ECO_DIR)/final/oec_top.v &: \
    $(call stamped,flow/finish.tcl flow/scan_trace.tcl flow/corners.tcl $(ECO_COMMON) $(ECO_SDCS) \
    $(ECO_DIR)/route/oec_top.odb)
	mkdir -p $(ECO_DIR)/final
	RESULTS_DIR=$(ECO_DIR) ROUTE_DIR=$(ECO_DIR)/route \
	  STITCHED_CHAINS=$(RELEASE_SRC)/build/oec_top/scan_stitch/scan_chains.txt \
	  $(LAYPNR) -no_init -no_splash -threads $(LAYOUT_THREADS) \
	  -log $(ECO_DIR)/final/finish.log -exit flow/finish.tcl \
	  || { tail -20 $(ECO_DIR)/final/finish.log; exit 1; }
$(ECO_DIR)/final/oec_top.spef: $(ECO_DIR)/final/oec_top.odb

# ----------------------------------------------------------------------------
# Patch proofs
# ----------------------------------------------------------------------------
# The patched netlist must equal the new synthesis, and the start netlist,
# which is the bad input here, must not.
ECO_EQ_DIR := $(ECO_DIR)/eqcheck
RTL_LIST    = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: eco eco-equivalence eco-equivalence-bad
eco: $(ECO_DIR)/final/oec_top.gds $(ECO_DIR)/final/layout.png

eco-equivalence: $(ECO_DIR)/final/oec_top.v $(SYNTH_NETLIST)
	RTL_INCLUDE= RTL_DEFINES= tools/eqcheck/run.sh $(ECO_DIR)/final/oec_top.v $(SYNTH_DIR)/stages \
	  $(ECO_EQ_DIR)/final $(RTL_LIST)

eco-equivalence-bad: $(RELEASE_FINAL)/oec_top.v $(SYNTH_NETLIST)
	! RTL_INCLUDE= RTL_DEFINES= tools/eqcheck/run.sh $(RELEASE_FINAL)/oec_top.v $(SYNTH_DIR)/stages \
	  $(ECO_EQ_DIR)/start $(RTL_LIST) > $(ECO_EQ_DIR)-start.log 2>&1
	grep -m 1 'Verdict' $(ECO_EQ_DIR)-start.log

# ----------------------------------------------------------------------------
# Release 1.0 views, for the comparison with the ECO's
# ----------------------------------------------------------------------------
RELEASE_VIEWS := $(RELEASE_SRC)/build/oec_top/views

$(RELEASE_VIEWS)/oec_top.lef $(foreach corner,SS TT FF,$(RELEASE_VIEWS)/oec_top_$(corner).lib) &: $(RELEASE_DIR)/checked
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -C $(RELEASE_SRC) views \
	  LAYOUT_THREADS=$(LAYOUT_THREADS) > $(RELEASE_DIR)/views.log 2>&1 \
	  || { tail -20 $(RELEASE_DIR)/views.log; exit 1; }
