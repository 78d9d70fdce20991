# =============================================================================
# skew.mk  Clock skew check of the final layout in laypnr
# =============================================================================

LAYPNR        ?= laypnr
SKEW_DIR      ?= build/checks_scan/skew
SKEW_FINAL    ?= build/oec_top/final
SKEW_THREADS  ?= 4
SKEW_SDC      ?= $(SDC_FILE)
SKEW_TIMEOUT  ?= 600
TOP           ?= oec_top

SKEW_BAD_DB   := $(SKEW_DIR)/bad/$(TOP).odb

# -----------------------------------------------------------------------------
# Check run: $(call skew_run,LOG,DATABASE)
# -----------------------------------------------------------------------------
# The database is laypnr's own, which openroad can't read, so the script runs
# in laypnr. The SPEF of the final stage serves a bad copy too.
define skew_run
	@mkdir -p $(dir $(1))
	@echo "skew.mk: $(2)"
	@status=0; \
	  SKEW_DB=$(2) SKEW_SPEF=$(SKEW_FINAL)/$(TOP).spef SDC_FILE=$(SKEW_SDC) timeout $(SKEW_TIMEOUT) \
	    $(LAYPNR) -no_init -no_splash -threads $(SKEW_THREADS) -exit scripts/clock_skew.tcl \
	    > $(1) 2>&1 < /dev/null || status=$$?; \
	  echo $$status > $(1).status; \
	  sed -n '/^Clock latency/,$$p' $(1) | grep -v '^\[' || true
endef

.PHONY: check-skew check-skew-bad

check-skew: $(SKEW_FINAL)/$(TOP).odb $(SKEW_FINAL)/$(TOP).spef scripts/clock_skew.tcl
	$(call skew_run,$(SKEW_DIR)/clock_skew.log,$(SKEW_FINAL)/$(TOP).odb)
	@log=$(SKEW_DIR)/clock_skew.log; status=$$(cat $$log.status); \
	  if [ "$$status" -ne 0 ] || ! grep -qx 'PASS clock skew' $$log; then \
	    grep -m 5 -E '^Error|ERROR' $$log || true; \
	    echo "skew.mk: FAIL, exit status $$status, log $$log"; exit 1; fi; \
	  echo "skew.mk: PASS clock skew"

# -----------------------------------------------------------------------------
# Bad input
# -----------------------------------------------------------------------------
# A copy of the final database with one port register clocked late must fail
# on that register alone.
$(SKEW_BAD_DB): $(SKEW_FINAL)/$(TOP).odb tests/cases/skew_late_register.tcl
	@mkdir -p $(dir $@)
	BAD_DIR=$(dir $@) RESULTS_DIR=$(patsubst %/final,%,$(SKEW_FINAL)) \
	  $(LAYPNR) -no_init -no_splash -threads $(SKEW_THREADS) -exit tests/cases/skew_late_register.tcl \
	  > $(dir $@)late_register.log 2>&1 < /dev/null || { tail -5 $(dir $@)late_register.log; exit 1; }
	@grep '^skew_late_register' $(dir $@)late_register.log

check-skew-bad: $(SKEW_BAD_DB) $(SKEW_FINAL)/$(TOP).spef scripts/clock_skew.tcl
	$(call skew_run,$(SKEW_DIR)/bad/clock_skew.log,$(SKEW_BAD_DB))
	@log=$(SKEW_DIR)/bad/clock_skew.log; status=$$(cat $$log.status); \
	  pin=$$(cat $(dir $(SKEW_BAD_DB))late_register.txt); \
	  if [ "$$status" -eq 0 ]; then echo "skew.mk: the bad database passed, log $$log"; exit 1; fi; \
	  test "$$(grep -c '^FAIL ' $$log)" -eq 2 && grep -qF "FAIL clk port register $$pin " $$log \
	    && grep -qx 'FAIL clock skew, failures: 1' $$log \
	    || { echo "skew.mk: the bad database failed without naming $$pin alone, log $$log"; exit 1; }; \
	  echo "skew.mk: PASS bad input, $$pin failed as it must"
