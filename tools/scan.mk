# =============================================================================
# scan.mk  Scan shift simulation of the final netlist in poppy
# =============================================================================

POPPY             ?= poppy
PYTHON            ?= python3
FLOW_HOME         ?= /opt/orfs/flow
SCAN_DIR          ?= build/checks_scan/scan
TOP               ?= oec_top
FITTED_BANKS      ?= 8
SCAN_FINAL        ?= build/oec_top/final
SCAN_NETLIST      ?= $(SCAN_FINAL)/$(TOP).v
SCAN_THREADS      ?= 4
SCAN_TIMEOUT      ?= 300
SCAN_BAD_CHAIN    ?= 3
SCAN_BAD_POSITION ?= 600

SCAN_CHAINS       := $(SCAN_FINAL)/scan_chains.txt
SCAN_INCLUDE      := $(SCAN_DIR)/scan_chains.svh
SCAN_BAD_NETLIST  := $(SCAN_DIR)/bad/$(TOP).v

# The bench builds oec_top unless given the bank count of another part
SCAN_PART         := $(if $(filter-out 8,$(FITTED_BANKS)),+define+OEC_FITTED_BANKS=$(FITTED_BANKS))

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# The kit ships models of the RVT cells only. The LVT and SLVT cells have the
# same functions, so their models are copies with the suffix changed, made
# outside the repository.
SCAN_KIT_DIR      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_CELLS    := $(sort $(wildcard $(SCAN_KIT_DIR)/asap7sc7p5t_*_RVT_*.v))
SCAN_VT_CELLS     := $(foreach vt,LVT SLVT,$(patsubst %,$(SCAN_DIR)/cells/%,\
                       $(subst _RVT_,_$(vt)_,$(notdir $(SCAN_KIT_CELLS)))))

$(SCAN_DIR)/cells/%.v:
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(if $(findstring _SLVT_,$*),SL,L)/g' \
	  $(SCAN_KIT_DIR)/$(subst _SLVT_,_RVT_,$(subst _LVT_,_RVT_,$*)).v > $@

SCAN_MODELS       := $(SCAN_KIT_CELLS) $(SCAN_VT_CELLS) sim/fakeram_256x128.v sim/fakeram_256x64.v

# -----------------------------------------------------------------------------
# Chain table
# -----------------------------------------------------------------------------
$(SCAN_INCLUDE): $(SCAN_CHAINS) tests/scan/chain_table.py
	$(PYTHON) tests/scan/chain_table.py --chains $< --out $@

# -----------------------------------------------------------------------------
# Simulation run: $(call scan_sim,LOG,NETLIST,ISO)
# -----------------------------------------------------------------------------
# The netlist runs from X with path delays and timing checks off. Each
# netlist keeps its own cache folder.
define scan_sim
	@test -n "$(SCAN_KIT_CELLS)" || { echo "scan.mk: no cell models in $(SCAN_KIT_DIR)"; exit 1; }
	@mkdir -p $(dir $(1))
	@echo "scan.mk: $(2), test_iso_en $(3)"
	@status=0; \
	  timeout $(SCAN_TIMEOUT) $(POPPY) sim -nospecify --timescale 1ns/1ps \
	    --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --cache $(dir $(1))cache \
	    --top oec_scan_tb +incdir+$(SCAN_DIR) $(SCAN_MODELS) $(2) tests/scan/oec_scan_tb.sv $(SCAN_PART) \
	    +iso=$(3) > $(1) 2>&1 || status=$$?; \
	  echo $$status > $(1).status
endef

# A run passes with exit status 0 and its exact PASS line
define scan_pass
	@status=$$(cat $(1).status); grep '^chain ' $(1) || true; \
	  if [ "$$status" -ne 0 ]; then \
	    grep -m 5 -E 'ERROR|FAIL' $(1); echo "scan.mk: FAIL, exit status $$status, log $(1)"; exit 1; fi; \
	  grep -qx 'PASS scan shift, test_iso_en $(2)' $(1) \
	    || { echo "scan.mk: FAIL, no PASS line in $(1)"; exit 1; }; \
	  echo "scan.mk: PASS scan shift, test_iso_en $(2)"
endef

.PHONY: check-scan check-scan-bad

check-scan: $(SCAN_INCLUDE) $(SCAN_VT_CELLS) $(SCAN_NETLIST)
	$(call scan_sim,$(SCAN_DIR)/good/iso0.log,$(SCAN_NETLIST),0)
	$(call scan_pass,$(SCAN_DIR)/good/iso0.log,0)
	$(call scan_sim,$(SCAN_DIR)/good/iso1.log,$(SCAN_NETLIST),1)
	$(call scan_pass,$(SCAN_DIR)/good/iso1.log,1)

# -----------------------------------------------------------------------------
# Bad input
# -----------------------------------------------------------------------------
# One flop is cut out of a chain, so that chain must fail alone, with the
# pattern one cycle early and its inversion flipped.
$(SCAN_BAD_NETLIST): $(SCAN_NETLIST) $(SCAN_FINAL)/scan_order.txt tests/cases/scan_drop_flop.py
	$(PYTHON) tests/cases/scan_drop_flop.py --netlist $< --order $(SCAN_FINAL)/scan_order.txt \
	    --chain $(SCAN_BAD_CHAIN) --position $(SCAN_BAD_POSITION) --out $@

check-scan-bad: $(SCAN_INCLUDE) $(SCAN_VT_CELLS) $(SCAN_BAD_NETLIST)
	$(call scan_sim,$(SCAN_DIR)/bad/iso0.log,$(SCAN_BAD_NETLIST),0)
	@log=$(SCAN_DIR)/bad/iso0.log; status=$$(cat $$log.status); \
	  length=$$(awk '$$1 == "$(SCAN_BAD_CHAIN)" { print $$4 - 1 }' $(SCAN_CHAINS)); \
	  grep -E '^ *chain |FAIL' $$log || true; \
	  if [ "$$status" -eq 0 ]; then echo "scan.mk: the bad netlist passed, log $$log"; exit 1; fi; \
	  test "$$(grep -c 'FAIL chain' $$log)" -eq 1 && grep -q 'FAIL chain $(SCAN_BAD_CHAIN)$$' $$log \
	    && grep -q "chain $(SCAN_BAD_CHAIN): the pattern arrives after $$length cycles" $$log \
	    && grep -q '^FAIL scan shift' $$log \
	    || { echo "scan.mk: the bad netlist failed without naming chain $(SCAN_BAD_CHAIN), log $$log"; exit 1; }; \
	  echo "scan.mk: PASS bad input, chain $(SCAN_BAD_CHAIN) failed as it must"
