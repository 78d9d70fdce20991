# =============================================================================
# power_modes.mk  Workloads and IR drop of func_off and scan_shift
# =============================================================================

POWER_MODES        ?= func_off scan_shift
POWER_PREFIX       ?= signoff/oec_top_
POWER_SIGNOFF_DIR  := build/signoff

# Plusargs of a configuration's workload
define power_workload
$(PYTHON) -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["power"]["workload"])' $(1)
endef

# -----------------------------------------------------------------------------
# Workload runs on the RTL
# -----------------------------------------------------------------------------
# The functional period comes last, as the sign-off runs append it
.PHONY: bench-power-modes
bench-power-modes: $(BENCH_VL_BIN)
	@failed=0; \
	for mode in $(POWER_MODES); do \
	  config=$(POWER_PREFIX)$${mode}_power.toml; \
	  if ! plusargs=$$($(call power_workload,$$config)); then \
	    echo "power_modes.mk: FAIL $$mode, no workload in $$config"; \
	    failed=$$((failed + 1)); \
	    continue; \
	  fi; \
	  log=$(BENCH_VL_DIR)/run.power_$$mode.log; \
	  status=0; \
	  timeout $(BENCH_TIMEOUT) $(BENCH_VL_BIN) $$plusargs +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E '%Error|BENCH FAIL' $$log; then \
	    echo "power_modes.mk: PASS $$mode ($$plusargs)"; \
	  else \
	    echo "power_modes.mk: FAIL $$mode ($$plusargs), exit status $$status, log $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi

# -----------------------------------------------------------------------------
# Power and IR drop on the final layout
# -----------------------------------------------------------------------------
# One mode at a time, because each run takes the pinned job count. Both modes
# are run, and the target fails if either failed.
.PHONY: signoff-power-modes
signoff-power-modes:
	status=0; \
	for mode in $(POWER_MODES); do \
	  signoff run $(POWER_PREFIX)$${mode}_power.toml --only power,ir \
	    --out $(POWER_SIGNOFF_DIR)/$(notdir $(POWER_PREFIX))$${mode}_power -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	exit $$status
