# =============================================================================
# ring_pair.mk  Two copies on one ring, in poppy and OpenSTA
# =============================================================================

POPPY               ?= poppy
STA                 ?= sta
PYTHON              ?= python3
DESIGN_JSON         ?= design.json
FLOW_HOME           ?= /opt/orfs/flow
RING_PAIR_DIR       ?= build/ring_pair
RING_PAIR_SEED      ?= 1
RING_PAIR_THREADS   ?= 4
RING_PAIR_TIMEOUT   ?= 110
RING_PAIR_BLOCK_LIB ?= $(or $(VIEWS_DIR),build/oec_top/views)/oec_top_SS.lib
RING_PAIR_CELL_LIB  ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
FITTED_BANKS        ?= 8

RING_PAIR_RTL       := $(RING_PAIR_DIR)/rtl.f
RING_SDC            := constraints/oec_chip_ring.sdc
RING_SDC_BAD_DIR    := $(RING_PAIR_DIR)/sdc_bad

# The bench builds oec_top unless given the bank count of another part
RING_PAIR_PART      := $(if $(filter-out 8,$(FITTED_BANKS)),+define+OEC_FITTED_BANKS=$(FITTED_BANKS))

.PHONY: check-ring-pair check-ring-pair-bad check-ring-sdc check-ring-sdc-bad

# -----------------------------------------------------------------------------
# RTL list
# -----------------------------------------------------------------------------
$(RING_PAIR_RTL): $(DESIGN_JSON)
	mkdir -p $(RING_PAIR_DIR)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    assert design["files"], "no files"; \
	    print("\n".join(["+incdir+" + path for path in design.get("inc") or []] + design["files"]))' \
	    $< > $@.tmp
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Bench run: $(call ring_pair_sim,FOLDER,MORE ARGUMENTS)
# -----------------------------------------------------------------------------
# The log is FOLDER/run.log, and the exit status goes to FOLDER/status
define ring_pair_sim
	@mkdir -p $(1)
	@echo "ring_pair.mk: oec_ring_pair_tb $(strip $(2))"
	@status=0; \
	  timeout $(RING_PAIR_TIMEOUT) $(POPPY) sim --threads $(RING_PAIR_THREADS) --build-threads $(RING_PAIR_THREADS) \
	    --top oec_ring_pair_tb --seed $(RING_PAIR_SEED) --cache $(1)/cache \
	    -f $(RING_PAIR_RTL) -f tests/ring_pair/ring_pair.f $(RING_PAIR_PART) $(2) > $(1)/run.log 2>&1 < /dev/null || status=$$?; \
	  echo $$status > $(1)/status
endef

# -----------------------------------------------------------------------------
# Two copies in series
# -----------------------------------------------------------------------------
# Passes with exit status 0, BENCH PASS as the last line and no error
check-ring-pair: $(RING_PAIR_RTL)
	$(call ring_pair_sim,$(RING_PAIR_DIR)/series,)
	@log=$(RING_PAIR_DIR)/series/run.log; status=$$(cat $(RING_PAIR_DIR)/series/status); \
	  grep '^FIGURE' $$log || true; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $$log | grep . | tail -n 1)" != "BENCH PASS" ] \
	      || grep -q -E '^ERROR|BENCH FAIL' $$log; then \
	    grep -m 5 -E 'ERROR|FAIL' $$log; \
	    echo "ring_pair.mk: FAIL series ring, exit status $$status, log $$log"; exit 1; fi; \
	  echo "ring_pair.mk: PASS series ring"

# Both copies on the master's symbols. The target passes only when the bench
# ran to its end, failed, and the series assertion fired.
check-ring-pair-bad: $(RING_PAIR_RTL)
	$(call ring_pair_sim,$(RING_PAIR_DIR)/parallel,-f tests/cases/ring_pair_parallel.f)
	@log=$(RING_PAIR_DIR)/parallel/run.log; status=$$(cat $(RING_PAIR_DIR)/parallel/status); \
	  grep -m 2 'series decode path sensitized' $$log || true; \
	  grep -E '^FIGURE ring_pair_both_decode_cycles|^BENCH FAIL' $$log || true; \
	  if [ $$status -eq 0 ]; then echo "ring_pair.mk: the parallel ring passed, log $$log"; exit 1; fi; \
	  grep -q 'series decode path sensitized' $$log && grep -q -E '^BENCH FAIL: [0-9]+ errors' $$log \
	    || { echo "ring_pair.mk: the parallel ring failed without the series assertion, log $$log"; exit 1; }; \
	  echo "ring_pair.mk: PASS bad input, parallel ring caught by the series assertion"

# -----------------------------------------------------------------------------
# Chip exception in OpenSTA: $(call ring_sdc_run,SDC,FOLDER)
# -----------------------------------------------------------------------------
ring_sdc_run = RING_SDC=$(1) RING_BLOCK_LIB=$(RING_PAIR_BLOCK_LIB) RING_BLOCK_CELL=$(TOP) RING_CELL_LIB=$(RING_PAIR_CELL_LIB) \
    RING_WORK=$(2) timeout $(RING_PAIR_TIMEOUT) $(STA) -no_splash -exit tests/ring_pair/chip_pair.tcl

check-ring-sdc:
	@mkdir -p $(RING_PAIR_DIR)/sdc
	@log=$(RING_PAIR_DIR)/sdc/chip_pair.log; status=0; \
	  $(call ring_sdc_run,$(RING_SDC),$(RING_PAIR_DIR)/sdc) > $$log 2>&1 || status=$$?; \
	  grep -E '^chip_pair: |^  [a-z]' $$log || true; \
	  if [ $$status -ne 0 ] || [ "$$(grep . $$log | tail -n 1)" != "chip_pair: PASS series path false, single-copy paths timed" ]; then \
	    echo "ring_pair.mk: FAIL chip ring exception, exit status $$status, log $$log"; exit 1; fi; \
	  echo "ring_pair.mk: PASS chip ring exception"

# Bad copy of the exception: $(call ring_sdc_bad,CASE,FINDING)
define ring_sdc_bad
	@mkdir -p $(RING_SDC_BAD_DIR)
	sed -f tests/cases/ring_sdc_$(1).sed $(RING_SDC) > $(RING_SDC_BAD_DIR)/$(1).sdc
	@if cmp -s $(RING_SDC) $(RING_SDC_BAD_DIR)/$(1).sdc; then \
	  echo "ring_pair.mk: tests/cases/ring_sdc_$(1).sed changed nothing"; exit 1; fi
	@log=$(RING_SDC_BAD_DIR)/$(1).log; status=0; \
	  $(call ring_sdc_run,$(RING_SDC_BAD_DIR)/$(1).sdc,$(RING_SDC_BAD_DIR)/$(1)) > $$log 2>&1 || status=$$?; \
	  grep -m 3 'chip_pair: FAIL' $$log || true; \
	  if [ $$status -eq 0 ]; then echo "ring_pair.mk: bad exception $(1) passed, log $$log"; exit 1; fi; \
	  grep -qF '$(2)' $$log || { echo "ring_pair.mk: bad exception $(1) failed without '$(2)', log $$log"; exit 1; }; \
	  echo "ring_pair.mk: PASS bad exception $(1) rejected"
endef

check-ring-sdc-bad:
	$(call ring_sdc_bad,renamed_copy,(b) max path through both decodes still timed)
	$(call ring_sdc_bad,no_through,applied false path does not pass copy 0 then copy 1)
	$(call ring_sdc_bad,no_from,applied false path starts at {})
