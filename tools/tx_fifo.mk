# =============================================================================
# tx_fifo.mk  TX FIFO testbench of oec_tx_build in poppy
# =============================================================================

POPPY           ?= poppy
TX_FIFO_DIR     ?= build/tx_fifo
TX_FIFO_SEEDS   ?= 1 2 3 4
TX_FIFO_THREADS ?= 4
TX_FIFO_TIMEOUT ?= 120

TX_FIFO_RELEASE := e8b0179
TX_FIFO_R30     := $(TX_FIFO_DIR)/oec_tx_build_r30.sv
TX_FIFO_BAD_DIR := $(TX_FIFO_DIR)/bad
TX_FIFO_BAD     := late_bypass tlast_wrong_beat load_while_stalled

.PHONY: tx-fifo-bench tx-fifo-bench-bad tx-fifo-release

# -----------------------------------------------------------------------------
# Release 3.0's unit
# -----------------------------------------------------------------------------
# Taken from the release commit at every run and renamed, so that it sits
# beside the unit under test
tx-fifo-release:
	@mkdir -p $(TX_FIFO_DIR)
	@git cat-file -e '$(TX_FIFO_RELEASE)^{commit}' 2> /dev/null && git merge-base --is-ancestor $(TX_FIFO_RELEASE) HEAD \
	  || { echo "tx_fifo.mk: FAIL, release 3.0 commit $(TX_FIFO_RELEASE) is not in the history of HEAD"; exit 1; }
	git show $(TX_FIFO_RELEASE):rtl/oec_tx_build.sv | sed 's/^module oec_tx_build$$/module oec_tx_build_r30/' > $(TX_FIFO_R30).tmp
	@grep -qx 'module oec_tx_build_r30' $(TX_FIFO_R30).tmp \
	  || { echo "tx_fifo.mk: FAIL, no module oec_tx_build to rename in release 3.0's unit"; exit 1; }
	@mv $(TX_FIFO_R30).tmp $(TX_FIFO_R30)

# -----------------------------------------------------------------------------
# Bench run: $(call tx_fifo_sim,UNIT FILE,SEED,FOLDER), log FOLDER/seedSEED.log
# -----------------------------------------------------------------------------
tx_fifo_sim = timeout $(TX_FIFO_TIMEOUT) $(POPPY) sim --threads $(TX_FIFO_THREADS) --build-threads $(TX_FIFO_THREADS) \
    --top oec_tx_fifo_tb --timescale 1ns/1ps --seed $(2) --cache $(3)/cache \
    $(1) $(TX_FIFO_R30) -f tests/tx_fifo/tx_fifo.f +seed=$(2) > $(3)/seed$(2).log 2>&1 < /dev/null

# A run passes with exit status 0, BENCH PASS as its last line and no error
tx-fifo-bench: tx-fifo-release
	@mkdir -p $(TX_FIFO_DIR)/unit
	@failed=0; \
	for seed in $(TX_FIFO_SEEDS); do \
	  log=$(TX_FIFO_DIR)/unit/seed$$seed.log; start=$$(date +%s.%N); status=0; \
	  $(call tx_fifo_sim,rtl/oec_tx_build.sv,$$seed,$(TX_FIFO_DIR)/unit) || status=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
	  if [ $$status -eq 0 ] && [ "$$(grep . $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E '^ERROR|BENCH FAIL' $$log; then \
	    printf 'tx_fifo.mk: PASS seed %s, %s messages, %s cycles, %.2f s\n' $$seed \
	      "$$(sed -n 's/^FIGURE tx_fifo_messages_pushed //p' $$log)" "$$(sed -n 's/^FIGURE tx_fifo_cycles //p' $$log)" $$seconds; \
	  else \
	    echo "tx_fifo.mk: FAIL seed $$seed, exit status $$status, log $$log"; \
	    grep -m 6 -E '^ERROR|BENCH FAIL' $$log || tail -n 3 $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "tx_fifo.mk: $$failed seeds failed"; exit 1; fi; \
	echo "tx_fifo.mk: every seed passed"

# -----------------------------------------------------------------------------
# Bad units
# -----------------------------------------------------------------------------
$(TX_FIFO_BAD_DIR)/%/oec_tx_build.sv: rtl/oec_tx_build.sv tests/tx_fifo/%.sed
	@mkdir -p $(dir $@)
	sed -f tests/tx_fifo/$*.sed $< > $@
	@if cmp -s $< $@; then echo "tx_fifo.mk: tests/tx_fifo/$*.sed changed nothing in $<"; rm -f $@; exit 1; fi

# A bad unit is caught when the bench ran to its end, failed, and the named
# check found errors: $(call tx_fifo_bad,NAME,CHECK)
define tx_fifo_bad
	@log=$(TX_FIFO_BAD_DIR)/$(1)/seed1.log; status=0; \
	  $(call tx_fifo_sim,$(TX_FIFO_BAD_DIR)/$(1)/oec_tx_build.sv,1,$(TX_FIFO_BAD_DIR)/$(1)) || status=$$?; \
	  grep -m 3 '^ERROR' $$log || true; \
	  grep -E '^errors [a-z].* [1-9][0-9]*$$' $$log || true; \
	  if [ $$status -eq 0 ]; then echo "tx_fifo.mk: bad unit $(1) passed, log $$log"; exit 1; fi; \
	  grep -q '^BENCH FAIL' $$log || { echo "tx_fifo.mk: bad unit $(1) did not run to a result, log $$log"; exit 1; }; \
	  grep -q -E '^errors $(2) [1-9][0-9]*$$' $$log \
	    || { echo "tx_fifo.mk: bad unit $(1) failed without errors of the $(2) check, log $$log"; exit 1; }; \
	  echo "tx_fifo.mk: PASS bad unit $(1) caught by the $(2) check"
endef

tx-fifo-bench-bad: tx-fifo-release $(TX_FIFO_BAD:%=$(TX_FIFO_BAD_DIR)/%/oec_tx_build.sv)
	$(call tx_fifo_bad,late_bypass,first beat)
	$(call tx_fifo_bad,tlast_wrong_beat,reference)
	$(call tx_fifo_bad,load_while_stalled,hold)
