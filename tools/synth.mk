# =============================================================================
# synth.mk  Synthesis (gatesyn) and equivalence (eqcheck) targets
# =============================================================================

include scripts/stamps.mk

BUILD_DIR     ?= build/oec_top
SYNTH_DIR     := $(BUILD_DIR)/synth
TOP           ?= oec_top
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
DESIGN_JSON   ?= design.json
SYNTH_DESIGN  ?= $(DESIGN_JSON)
SYNTH_SDC     ?= constraints/oec_top_synth.sdc

# -----------------------------------------------------------------------------
# RTL list
# -----------------------------------------------------------------------------
# The design file names the files, include folders and defines once it exists. A key that can't be
# read leaves the word PARSE_ERROR, which the recipes refuse.
design_list = $(shell python3 -c 'import json; value = json.load(open("$(SYNTH_DESIGN)")).get("$(1)") or []; print(" ".join(value if isinstance(value, list) else [f"{name}={setting}" for name, setting in value.items()]))' 2>/dev/null || echo PARSE_ERROR)

ifneq ($(wildcard $(SYNTH_DESIGN)),)
RTL_FILES   := $(call design_list,files)
RTL_INCLUDE := $(call design_list,inc)
RTL_DEFINES := $(call design_list,defines)
else
RTL_FILES   := $(sort $(wildcard rtl/*.sv))
RTL_INCLUDE :=
RTL_DEFINES :=
endif

check_rtl_list = @case "$(RTL_FILES) $(RTL_INCLUDE) $(RTL_DEFINES)" in \
	*PARSE_ERROR*) echo "synth.mk: $(SYNTH_DESIGN) can't be read"; exit 1;; \
	" "*) echo "synth.mk: no RTL files"; exit 1;; esac

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamped,$(filter-out PARSE_ERROR,$(RTL_FILES)) $(wildcard $(SYNTH_DESIGN)) \
    tools/synth.tcl $(sort $(SYNTH_SDC) constraints/oec_top_synth.sdc) constraints/oec_top_flow.sdc constraints/oec_top_drivers.sdc \
    constraints/oec_top.sdc $(wildcard $(dir $(SYNTH_SDC))$(TOP)_period.sdc))
	$(check_rtl_list)
	mkdir -p $(SYNTH_DIR)
	RTL_INCLUDE="$(RTL_INCLUDE)" RTL_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_TOP=$(TOP) \
	    gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|Register check' $(SYNTH_DIR)/synth.log
	@! grep -E 'SDC-002.*couldn.t read|no path is timed' $(SYNTH_DIR)/synth.log || \
	  { echo "synth.mk: the constraints were not read whole"; rm -f $@; exit 1; }
	@echo "synth.mk: cell counts in $(SYNTH_DIR)/cells.rpt"

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# The flow keeps databases, so the netlist of its last stage is written from the database first.
# eqcheck-synth proves the synthesis netlist itself.
EQCHECK_DB      ?= $(BUILD_DIR)/place_detail/$(TOP).odb
# A part may name the netlist that its proof takes (EQUIV_NETLIST) and the
# proof's folder (EQUIV_DIR)
EQCHECK_NETLIST ?= $(or $(EQUIV_NETLIST),$(EQCHECK_DB:.odb=.v))
EQCHECK_DIR     ?= $(or $(EQUIV_DIR),$(BUILD_DIR)/eqcheck)

$(EQCHECK_DB:.odb=.v): $(EQCHECK_DB) tools/eqcheck/write_netlist.tcl
	EQCHECK_DB=$< EQCHECK_NETLIST=$@ laypnr -no_init -exit tools/eqcheck/write_netlist.tcl \
	    > $@.log 2>&1 || { cat $@.log; exit 1; }

.PHONY: eqcheck eqcheck-synth eqcheck-bad equivalence
equivalence: eqcheck

eqcheck: $(EQCHECK_NETLIST) $(SYNTH_NETLIST)
	$(check_rtl_list)
	RTL_TOP=$(TOP) RTL_INCLUDE="$(RTL_INCLUDE)" RTL_DEFINES="$(RTL_DEFINES)" \
	    tools/eqcheck/run.sh $(EQCHECK_NETLIST) $(SYNTH_DIR)/stages $(EQCHECK_DIR) $(RTL_FILES)

eqcheck-synth: $(SYNTH_NETLIST)
	$(check_rtl_list)
	RTL_TOP=$(TOP) RTL_INCLUDE="$(RTL_INCLUDE)" RTL_DEFINES="$(RTL_DEFINES)" \
	    tools/eqcheck/run.sh $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(EQCHECK_DIR)-synth $(RTL_FILES)

# A copy of the last netlist with one output inverted must be found different
# at that output, with status 1
EQCHECK_BAD_PORT ?= cpl_tvalid
EQCHECK_BAD      := $(EQCHECK_DIR)-bad-input/$(TOP).v

eqcheck-bad: $(EQCHECK_NETLIST) $(SYNTH_NETLIST) tests/cases/netlist_invert_output.py
	$(check_rtl_list)
	python3 tests/cases/netlist_invert_output.py --netlist $(EQCHECK_NETLIST) --port $(EQCHECK_BAD_PORT) --out $(EQCHECK_BAD)
	@status=0; RTL_TOP=$(TOP) RTL_INCLUDE="$(RTL_INCLUDE)" RTL_DEFINES="$(RTL_DEFINES)" \
	    tools/eqcheck/run.sh $(EQCHECK_BAD) $(SYNTH_DIR)/stages $(EQCHECK_DIR)-bad $(RTL_FILES) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "synth.mk: the netlist with $(EQCHECK_BAD_PORT) inverted gave status $$status"; exit 1; fi; \
	  grep -q 'Found difference for PO: $(EQCHECK_BAD_PORT) ' $(EQCHECK_DIR)-bad/run.log \
	    || { echo "synth.mk: the difference was not found at $(EQCHECK_BAD_PORT)"; exit 1; }; \
	  echo "synth.mk: PASS bad netlist, $(EQCHECK_BAD_PORT) found different"
