# =============================================================================
# sim.mk  Testbench runs in poppy, four-state
# =============================================================================

POPPY            ?= poppy
BENCH_DIR        ?= build/tb
BENCH_LIST       ?= tb/bench.f
BENCH_PERIOD     ?= 1.25
BENCH_THREADS    ?= 4
BENCH_TIMEOUT    ?= 300
PYTHON           ?= python3
DESIGN_JSON      ?= design.json
FITTED_BANKS     ?= 8

BENCH_POPPY_DIR  := $(BENCH_DIR)/poppy

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# poppy compiles and runs in one step and keeps the compiled design in its
# cache folder, so only the first run pays for the build. The bench sets no
# timescale of its own, so it is given here.
# The list of another part is made from its design file first (bench-list)
.PHONY: bench-poppy
bench-poppy: $(if $(filter-out 8,$(FITTED_BANKS)),bench-list)
	@mkdir -p $(BENCH_POPPY_DIR)
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_POPPY_DIR)/run.$$name.log; \
	  status=0; \
	  timeout $(BENCH_TIMEOUT) $(POPPY) sim -f $(BENCH_LIST) --top oec_tb --timescale 1ns/1ps \
	      --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(BENCH_POPPY_DIR)/cache \
	      $$plusargs +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E '^ERROR|BENCH FAIL' $$log; then \
	    echo "sim.mk: PASS $$name"; \
	  else \
	    echo "sim.mk: FAIL $$name, exit status $$status, log $$log"; \
	    grep -m 3 -E 'ERROR' $$log | cut -c 1-200 || true; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done < <($(PYTHON) -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	    assert runs, "no runs"; print("\n".join(runs))' $(DESIGN_JSON)); \
	if [ $$failed -ne 0 ]; then echo "sim.mk: $$failed runs failed"; exit 1; fi; \
	echo "sim.mk: every run passed"
