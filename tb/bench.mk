# =============================================================================
# bench.mk  Testbench build and runs in Verilator
# =============================================================================

include scripts/stamps.mk

BENCH_DIR      ?= build/tb
BENCH_PERIOD   ?= 1.25
BENCH_THREADS  ?= 4
BENCH_TIMEOUT  ?= 120
# The model's evaluation is one C++ file of about 13 MB, which gcc compiles on
# one core: about 17 minutes at Verilator's default -Os, 1.5 at -O0. The twelve
# runs then take about 30 s in place of 5.
BENCH_CXX_OPT  ?= -O0
VERILATOR      ?= verilator
PYTHON         ?= python3
DESIGN_JSON    ?= design.json

# tb/bench.f holds the files of oec_top. The list of another design file (the
# 4-bank part's) is made from it in the bench folder, defines included.
BENCH_FIXED    := design.json design_g900.json
BENCH_LIST     := $(if $(filter $(BENCH_FIXED),$(notdir $(DESIGN_JSON))),tb/bench.f,$(BENCH_DIR)/bench.f)

BENCH_VL_DIR   := $(BENCH_DIR)/verilator
BENCH_VL_BIN   := $(BENCH_VL_DIR)/Voec_tb
# A generated list may not exist yet: its rule makes it, and the bench binary,
# missing then, is built from it
BENCH_SOURCES  := $(if $(wildcard $(BENCH_LIST)),$(shell grep -v -e '^//' -e '^+' $(BENCH_LIST)))

# Plusargs of every run, one run a line, as sign-off runs them
define bench_runs
$(PYTHON) -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
    assert runs, "no runs"; print("\n".join(runs))' $(DESIGN_JSON)
endef

# -----------------------------------------------------------------------------
# File list
# -----------------------------------------------------------------------------
# Defines of a design file and of its bench, as +define+ lines
define bench_defines
defines = lambda table: [f"{name}={value}" for name, value in table.items()] if isinstance(table, dict) else list(table or []); \
    wanted = ["+define+" + text for text in defines(design.get("defines")) + defines(design["bench"].get("defines"))]
endef

# Every RTL and bench file and every define of the design file must be in the
# list. The list is a prerequisite, so that a list which make generates is
# made before it is read.
.PHONY: bench-list
bench-list: $(BENCH_LIST)
	@$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); $(bench_defines); \
	    listed = [line.strip() for line in open(sys.argv[2]) if line.strip() and not line.startswith("//")]; \
	    missing = [path for path in design["files"] + design["bench"]["files"] + wanted if path not in listed]; \
	    sys.exit("bench.mk: missing from $(BENCH_LIST): " + " ".join(missing)) if missing else print("bench.mk: file list complete")' \
	    $(DESIGN_JSON) $(BENCH_LIST)

# The list of another design file: its defines, its RTL, the macro and cell
# models of tb/bench.f, and its bench files
$(BENCH_DIR)/bench.f: $(DESIGN_JSON) tb/bench.f
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); $(bench_defines); \
	    models = [line.strip() for line in open(sys.argv[2]) if line.startswith("sim/")]; \
	    print("\n".join(["// File list made from " + sys.argv[1]] + wanted + design["files"] + models + design["bench"]["files"]))' \
	    $(DESIGN_JSON) tb/bench.f > $@

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
$(BENCH_VL_BIN): $(BENCH_LIST) $(BENCH_SOURCES) $(call stamped,tb/bench.mk)
	mkdir -p $(BENCH_VL_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
	    --top-module oec_tb -f $(BENCH_LIST) -Mdir $(BENCH_VL_DIR) -j $(BENCH_THREADS) \
	    --build-jobs $(BENCH_THREADS) -MAKEFLAGS "OPT_FAST=$(BENCH_CXX_OPT) OPT_SLOW=$(BENCH_CXX_OPT)" \
	    > $(BENCH_VL_DIR)/build.log 2>&1 || \
	    { grep -m 10 '%Error' $(BENCH_VL_DIR)/build.log; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# A run passes when its last line is BENCH PASS and it printed no error, so a
# crash, a time-out or a run that stopped early fails. Every run is made, and
# the target fails if any of them failed.
.PHONY: bench bench-verilator
bench: bench-verilator

bench-verilator: bench-list $(BENCH_VL_BIN)
	@mkdir -p $(BENCH_VL_DIR)
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_VL_DIR)/run.$$name.log; \
	  status=0; \
	  timeout $(BENCH_TIMEOUT) $(BENCH_VL_BIN) $$plusargs +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E '%Error|BENCH FAIL' $$log; then \
	    echo "bench.mk: PASS $$name"; \
	  else \
	    echo "bench.mk: FAIL $$name, exit status $$status, log $$log"; \
	    grep -m 3 -E 'ERROR|%Error' $$log | cut -c 1-200 || true; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done < <($(bench_runs)); \
	if [ $$failed -ne 0 ]; then echo "bench.mk: $$failed runs failed"; exit 1; fi; \
	echo "bench.mk: every run passed"
