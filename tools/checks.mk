# =============================================================================
# checks.mk  Reset, isolation and MBIST simulations run in poppy
# =============================================================================

CHECKS_MK     := $(lastword $(MAKEFILE_LIST))

POPPY         ?= poppy
PYTHON        ?= python3
CHECKS_DIR    ?= build/checks
CHECK_SEED    ?= 1
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 900
DESIGN_JSON   ?= design.json
TOP           ?= oec_top
FITTED_BANKS  ?= 8
SWITCHED_REGION ?= PD_BANKHI

CHECKS_RTL    := $(CHECKS_DIR)/rtl.f
CHECKS_BAD    := $(CHECKS_DIR)/bad

# A comma inside $(call) arguments
, := ,

# The benches build oec_top unless given the bank count of another part. A
# sub-make reads this file alone, so it is handed that part's settings.
CHECKS_PART      := $(if $(filter-out 8,$(FITTED_BANKS)),+define+OEC_FITTED_BANKS=$(FITTED_BANKS))
CHECKS_PART_VARS := $(if $(filter-out 8,$(FITTED_BANKS)),TOP=$(TOP) DESIGN_JSON=$(DESIGN_JSON) \
                      FITTED_BANKS=$(FITTED_BANKS) SWITCHED_REGION=$(SWITCHED_REGION))

# -----------------------------------------------------------------------------
# RTL list
# -----------------------------------------------------------------------------
# Taken from design.json, so that the checks see the files synthesis sees
$(CHECKS_RTL): $(DESIGN_JSON)
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    assert design["files"], "no files"; \
	    print("\n".join(["+incdir+" + path for path in design.get("inc") or []] + design["files"]))' \
	    $< > $@.tmp
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Simulation run: $(call check_sim,LOG,TOP,PASS LINE,ARGUMENTS)
# -----------------------------------------------------------------------------
# A run passes only with exit status 0 and its exact PASS line in the log, so
# a crash, a time-out or a bench that stopped early fails.
define check_sim
	@mkdir -p $(dir $(1))
	@echo "checks.mk: $(2) $(strip $(4))"
	@timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	    --top $(2) --seed $(CHECK_SEED) $(4) > $(1) 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    grep -m 5 -E 'ERROR|FAIL' $(1); echo "checks.mk: FAIL, exit status $$status, log $(1)"; exit 1; fi; \
	  if ! grep -qx '$(3)' $(1); then echo "checks.mk: FAIL, no line '$(3)' in $(1)"; exit 1; fi; \
	  echo "checks.mk: $(3)"
endef

# -----------------------------------------------------------------------------
# Patched copy for a bad input: $(call patch_copy,SED SCRIPT,SOURCE,TARGET)
# -----------------------------------------------------------------------------
define patch_copy
	@mkdir -p $(dir $(3))
	sed -f $(1) $(2) > $(3)
	@if cmp -s $(2) $(3); then echo "checks.mk: $(1) changed nothing in $(2)"; rm -f $(3); exit 1; fi
endef

# RTL list with one file swapped, found by its name in any folder (a revision
# copy): $(call swap_list,RTL FILE,COPY,TARGET)
define swap_list
	@mkdir -p $(dir $(3))
	sed 's#^\(.*/\)\{0,1\}$(notdir $(1))$$#$(2)#' $(CHECKS_RTL) > $(3)
	@grep -qx '$(2)' $(3) || { echo "checks.mk: $(1) not in $(CHECKS_RTL)"; rm -f $(3); exit 1; }
endef

.PHONY: check-sims check-xreset check-isolation check-mbist
.PHONY: check-xreset-bad check-isolation-bad check-isolation-bad-clear check-mbist-bad check-mbist-bad-numbers
.PHONY: check-bad-inputs

check-sims: check-xreset check-isolation check-mbist

# -----------------------------------------------------------------------------
# Reset from an unknown start
# -----------------------------------------------------------------------------
XRESET_FILES := -f $(CHECKS_RTL) -f tests/xreset/xreset.f $(CHECKS_PART)

check-xreset: $(CHECKS_RTL)
	$(call check_sim,$(CHECKS_DIR)/xreset/xreset.log,oec_xreset_tb,PASS xreset,$(XRESET_FILES))

$(CHECKS_BAD)/oec_tx_build.sv: rtl/oec_tx_build.sv tests/cases/tx_tuser_unreset.sed
	$(call patch_copy,tests/cases/tx_tuser_unreset.sed,$<,$@)

$(CHECKS_BAD)/rtl_xreset.f: $(CHECKS_RTL) $(CHECKS_BAD)/oec_tx_build.sv
	$(call swap_list,rtl/oec_tx_build.sv,$(CHECKS_BAD)/oec_tx_build.sv,$@)

check-xreset-bad: $(CHECKS_BAD)/rtl_xreset.f
	$(call check_sim,$(CHECKS_BAD)/xreset.log,oec_xreset_tb,PASS xreset,\
	    -f $(CHECKS_BAD)/rtl_xreset.f -f tests/xreset/xreset.f $(CHECKS_PART))

# -----------------------------------------------------------------------------
# Isolation
# -----------------------------------------------------------------------------
ISOLATION_CHECKS := check-isolation check-isolation-bad check-isolation-bad-clear \
                    check-isolation-netlist check-isolation-netlist-bad

ifeq ($(SWITCHED_REGION),)
.PHONY: check-isolation-netlist check-isolation-netlist-bad
$(ISOLATION_CHECKS):
	@echo "checks.mk: $@ has no object in $(TOP) (no switched region)"
else

# -----------------------------------------------------------------------------
# Isolation with the region off
# -----------------------------------------------------------------------------
# The probe compares every signal of oec_top outside u_bank_region, as listed
# by the simulator's own dump of the elaborated design.
ISOLATION_DIR    := $(CHECKS_DIR)/isolation
ISOLATION_PROBE  := $(ISOLATION_DIR)/oec_aon_probe.sv
ISOLATION_COPIES := oec_isolation_tb.g_copy[0].u_top,oec_isolation_tb.g_copy[1].u_top,oec_isolation_tb.g_copy[2].u_top

$(ISOLATION_PROBE): $(CHECKS_RTL) $(wildcard rtl/*.sv) tests/isolation/scopes.f \
    tests/isolation/oec_iso_scopes.sv tests/isolation/aon_probe.py
	$(call check_sim,$(ISOLATION_DIR)/listing.log,oec_iso_scopes,PASS scope listing in $(ISOLATION_DIR)/listing.vcd,\
	    -f $(CHECKS_RTL) -f tests/isolation/scopes.f +listing=$(ISOLATION_DIR)/listing.vcd)
	$(PYTHON) tests/isolation/aon_probe.py --vcd $(ISOLATION_DIR)/listing.vcd --scope oec_iso_scopes.u_dut \
	    --region-rtl rtl/oec_bank_region.sv --instances '$(ISOLATION_COPIES)' --out $@

ISOLATION_FILES = -f tests/isolation/isolation.f $(ISOLATION_PROBE)

check-isolation: $(ISOLATION_PROBE)
	$(call check_sim,$(ISOLATION_DIR)/traffic_off.log,oec_isolation_tb,PASS isolation traffic_off,\
	    -f $(CHECKS_RTL) $(ISOLATION_FILES) +case=traffic_off)
	$(call check_sim,$(ISOLATION_DIR)/reset_off.log,oec_isolation_tb,PASS isolation reset_off,\
	    -f $(CHECKS_RTL) $(ISOLATION_FILES) +case=reset_off)
	$(call check_sim,$(ISOLATION_DIR)/power_up.log,oec_isolation_tb,PASS isolation power_up,\
	    -f $(CHECKS_RTL) $(ISOLATION_FILES) +case=power_up)

$(CHECKS_BAD)/oec_read_mux.sv: rtl/oec_read_mux.sv tests/cases/clamp_bypass.sed
	$(call patch_copy,tests/cases/clamp_bypass.sed,$<,$@)

$(CHECKS_BAD)/rtl_isolation.f: $(CHECKS_RTL) $(CHECKS_BAD)/oec_read_mux.sv
	$(call swap_list,rtl/oec_read_mux.sv,$(CHECKS_BAD)/oec_read_mux.sv,$@)

check-isolation-bad: $(ISOLATION_PROBE) $(CHECKS_BAD)/rtl_isolation.f
	$(call check_sim,$(CHECKS_BAD)/isolation.log,oec_isolation_tb,PASS isolation traffic_off,\
	    -f $(CHECKS_BAD)/rtl_isolation.f $(ISOLATION_FILES) +case=traffic_off)

# Bank 7 left uncleared at power-up
$(CHECKS_BAD)/oec_config_ctrl.sv: rtl/oec_config_ctrl.sv tests/cases/high_clear_short.sed
	$(call patch_copy,tests/cases/high_clear_short.sed,$<,$@)

$(CHECKS_BAD)/rtl_clear.f: $(CHECKS_RTL) $(CHECKS_BAD)/oec_config_ctrl.sv
	$(call swap_list,rtl/oec_config_ctrl.sv,$(CHECKS_BAD)/oec_config_ctrl.sv,$@)

check-isolation-bad-clear: $(ISOLATION_PROBE) $(CHECKS_BAD)/rtl_clear.f
	$(call check_sim,$(CHECKS_BAD)/isolation_clear.log,oec_isolation_tb,PASS isolation power_up,\
	    -f $(CHECKS_BAD)/rtl_clear.f $(ISOLATION_FILES) +case=power_up)

# -----------------------------------------------------------------------------
# Isolation of the final netlist
# -----------------------------------------------------------------------------
# The same three copies run the final netlist from X with path delays and
# timing checks off. The force list and the probe are written from each
# netlist by tests/isolation/region_forces.py, which takes the region's cells
# and the clamp enables from the UPF of the final layout, so a new layout needs
# no edit.
FLOW_HOME             ?= /opt/orfs/flow
NETLIST_ISO_DIR       ?= build/checks_netlist
NETLIST_ISO_NETLIST   ?= build/oec_top/final/oec_top.v
NETLIST_ISO_UPF       ?= $(dir $(NETLIST_ISO_NETLIST))oec_top.upf
NETLIST_ISO_TIMEOUT   ?= 300
NETLIST_ISO_BAD       := $(NETLIST_ISO_DIR)/bad/oec_top.v
NETLIST_ISO_BAD_CLAMP := u_read_mux.g_bank[1].g_bit[37].u_clamp.u_and
NETLIST_ISO_COPIES    := oec_iso_netlist_tb.g_copy[0].u_top,oec_iso_netlist_tb.g_copy[1].u_top,oec_iso_netlist_tb.g_copy[2].u_top

# The kit has models of the RVT cells only. The LVT and SLVT cells have the
# same functions, so their models are copies with the suffix changed.
NETLIST_ISO_KIT_DIR   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_ISO_KIT_CELLS := $(sort $(wildcard $(NETLIST_ISO_KIT_DIR)/asap7sc7p5t_*_RVT_*.v))
NETLIST_ISO_VT_CELLS  := $(foreach vt,LVT SLVT,$(patsubst %,$(NETLIST_ISO_DIR)/cells/%,\
                           $(subst _RVT_,_$(vt)_,$(notdir $(NETLIST_ISO_KIT_CELLS)))))
NETLIST_ISO_MACROS    := sim/fakeram_256x128.v sim/fakeram_256x64.v

$(NETLIST_ISO_DIR)/cells/%.v:
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(if $(findstring _SLVT_,$*),SL,L)/g' \
	  $(NETLIST_ISO_KIT_DIR)/$(subst _SLVT_,_RVT_,$(subst _LVT_,_RVT_,$*)).v > $@

# Forces and probe of one netlist: $(call netlist_forces,NETLIST,FOLDER)
define netlist_forces
	@test -n "$(NETLIST_ISO_KIT_CELLS)" || { echo "checks.mk: no cell models in $(NETLIST_ISO_KIT_DIR)"; exit 1; }
	@mkdir -p $(2)
	$(PYTHON) tests/isolation/region_forces.py --netlist $(1) --upf $(NETLIST_ISO_UPF) \
	    --models $(NETLIST_ISO_KIT_CELLS) $(NETLIST_ISO_MACROS) \
	    --instances '$(NETLIST_ISO_COPIES)' --region-out $(2)/oec_iso_netlist_region.svh \
	    --probe-out $(2)/oec_iso_netlist_probe.sv
endef

# Arguments of one run: $(call netlist_files,NETLIST,FOLDER)
netlist_files = -nospecify --timescale 1ns/1ps --cache $(2)/cache +incdir+$(2) \
    $(NETLIST_ISO_KIT_CELLS) $(NETLIST_ISO_VT_CELLS) $(NETLIST_ISO_MACROS) $(1) \
    tests/common/oec_check_ring.sv tests/isolation/oec_iso_traffic.sv \
    tests/isolation/oec_iso_netlist_tb.sv $(2)/oec_iso_netlist_probe.sv

NETLIST_ISO_SCRIPTS := tests/isolation/region_forces.py scripts/upf_domains.py $(NETLIST_ISO_MACROS) $(NETLIST_ISO_UPF)

$(NETLIST_ISO_DIR)/good/oec_iso_netlist_probe.sv $(NETLIST_ISO_DIR)/good/oec_iso_netlist_region.svh &: \
    $(NETLIST_ISO_NETLIST) $(NETLIST_ISO_SCRIPTS)
	$(call netlist_forces,$(NETLIST_ISO_NETLIST),$(NETLIST_ISO_DIR)/good)

.PHONY: check-isolation-netlist check-isolation-netlist-bad

check-isolation-netlist: CHECK_TIMEOUT = $(NETLIST_ISO_TIMEOUT)
check-isolation-netlist: $(NETLIST_ISO_DIR)/good/oec_iso_netlist_probe.sv $(NETLIST_ISO_VT_CELLS)
	$(call check_sim,$(NETLIST_ISO_DIR)/good/traffic_off.log,oec_iso_netlist_tb,PASS isolation traffic_off,\
	    $(call netlist_files,$(NETLIST_ISO_NETLIST),$(NETLIST_ISO_DIR)/good) +case=traffic_off)
	$(call check_sim,$(NETLIST_ISO_DIR)/good/reset_off.log,oec_iso_netlist_tb,PASS isolation reset_off,\
	    $(call netlist_files,$(NETLIST_ISO_NETLIST),$(NETLIST_ISO_DIR)/good) +case=reset_off)
	$(call check_sim,$(NETLIST_ISO_DIR)/good/power_up.log,oec_iso_netlist_tb,PASS isolation power_up,\
	    $(call netlist_files,$(NETLIST_ISO_NETLIST),$(NETLIST_ISO_DIR)/good) +case=power_up)

# One clamp enable tied high by a TIEHI cell. The target passes only when the
# run fails and the probe names that clamp.
$(NETLIST_ISO_BAD): $(NETLIST_ISO_NETLIST) tests/cases/clamp_enable_high.sed
	$(call patch_copy,tests/cases/clamp_enable_high.sed,$<,$@)

$(NETLIST_ISO_DIR)/bad/oec_iso_netlist_probe.sv $(NETLIST_ISO_DIR)/bad/oec_iso_netlist_region.svh &: \
    $(NETLIST_ISO_BAD) $(NETLIST_ISO_SCRIPTS)
	$(call netlist_forces,$(NETLIST_ISO_BAD),$(NETLIST_ISO_DIR)/bad)

check-isolation-netlist-bad: $(NETLIST_ISO_DIR)/bad/oec_iso_netlist_probe.sv $(NETLIST_ISO_VT_CELLS)
	@echo "checks.mk: oec_iso_netlist_tb on $(NETLIST_ISO_BAD)"
	@log=$(NETLIST_ISO_DIR)/bad/traffic_off.log; status=0; \
	  timeout $(NETLIST_ISO_TIMEOUT) $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	    --top oec_iso_netlist_tb --seed $(CHECK_SEED) \
	    $(call netlist_files,$(NETLIST_ISO_BAD),$(NETLIST_ISO_DIR)/bad) +case=traffic_off > $$log 2>&1 || status=$$?; \
	  grep -m 3 -E 'always-on clamp|clamp .* open|FAIL' $$log || true; \
	  if [ $$status -eq 0 ]; then echo "checks.mk: the bad netlist passed, log $$log"; exit 1; fi; \
	  grep -qF 'always-on clamp $(NETLIST_ISO_BAD_CLAMP) differs' $$log && grep -q 'FAIL isolation traffic_off' $$log \
	    || { echo "checks.mk: the bad netlist failed without naming $(NETLIST_ISO_BAD_CLAMP), log $$log"; exit 1; }; \
	  echo "checks.mk: PASS bad netlist, clamp $(NETLIST_ISO_BAD_CLAMP) found"

endif

# -----------------------------------------------------------------------------
# MBIST
# -----------------------------------------------------------------------------
MBIST_DIR    := $(CHECKS_DIR)/mbist
STUCK_SYMBOL := +stuck_macro=u_symtab.u_ram_hi.u_macro +stuck_word=17 +stuck_bit=50 +stuck_value=0

ifeq ($(FITTED_BANKS),8)
STUCK_BANK5     := +stuck_macro=u_bank_region.u_lane5.u_ram.u_macro +stuck_word=200 +stuck_bit=37 +stuck_value=1
MBIST_BAD_MACRO := 5

check-mbist: $(CHECKS_RTL)
	$(call check_sim,$(MBIST_DIR)/banks8.log,oec_mbist_tb,PASS mbist 8 banks,\
	    -f $(CHECKS_RTL) -f tests/mbist/mbist.f +banks=8)
	$(call check_sim,$(MBIST_DIR)/stuck_bank5.log,oec_mbist_tb,PASS mbist 8 banks$(,) fail found in macro 5,\
	    -f $(CHECKS_RTL) -f tests/mbist/mbist_stuck.f +banks=8 $(STUCK_BANK5) +expect_fail=5)
	$(call check_sim,$(MBIST_DIR)/stuck_symbol.log,oec_mbist_tb,PASS mbist 8 banks$(,) fail found in macro 9,\
	    -f $(CHECKS_RTL) -f tests/mbist/mbist_stuck.f +banks=8 $(STUCK_SYMBOL) +expect_fail=9)
	$(call check_sim,$(MBIST_DIR)/banks4_stuck_bank5.log,oec_mbist_tb,PASS mbist 4 banks,\
	    -f $(CHECKS_RTL) -f tests/mbist/mbist_stuck.f +banks=4 $(STUCK_BANK5))

check-mbist-bad: $(CHECKS_RTL)
	$(call check_sim,$(CHECKS_BAD)/mbist.log,oec_mbist_tb,PASS mbist 8 banks,\
	    -f $(CHECKS_RTL) -f tests/mbist/mbist_stuck.f +banks=8 $(STUCK_BANK5))

else
# The four banks and the symbol halves keep oec_top's numbers 0 to 3, 8 and 9.
# The run with bank 3 stuck first asks for 8 banks, which must be refused.
STUCK_BANK0     := +stuck_macro=u_lane0.u_ram.u_macro +stuck_word=0 +stuck_bit=0 +stuck_value=1
STUCK_BANK1     := +stuck_macro=u_lane1.u_ram.u_macro +stuck_word=255 +stuck_bit=127 +stuck_value=0
STUCK_BANK2     := +stuck_macro=u_lane2.u_ram.u_macro +stuck_word=200 +stuck_bit=37 +stuck_value=1
STUCK_BANK3     := +stuck_macro=u_lane3.u_ram.u_macro +stuck_word=77 +stuck_bit=126 +stuck_value=0
STUCK_SYMBOL_LO := +stuck_macro=u_symtab.u_ram_lo.u_macro +stuck_word=128 +stuck_bit=63 +stuck_value=1
MBIST_BAD_MACRO := 2
MBIST_STUCK     := -f $(CHECKS_RTL) -f tests/mbist/mbist_stuck.f $(CHECKS_PART)

check-mbist: $(CHECKS_RTL)
	$(call check_sim,$(MBIST_DIR)/banks4.log,oec_mbist_tb,PASS mbist 4 banks,\
	    -f $(CHECKS_RTL) -f tests/mbist/mbist.f $(CHECKS_PART) +banks=4)
	$(call check_sim,$(MBIST_DIR)/stuck_bank0.log,oec_mbist_tb,PASS mbist 4 banks$(,) fail found in macro 0,\
	    $(MBIST_STUCK) +banks=4 $(STUCK_BANK0) +expect_fail=0)
	$(call check_sim,$(MBIST_DIR)/stuck_bank1.log,oec_mbist_tb,PASS mbist 4 banks$(,) fail found in macro 1,\
	    $(MBIST_STUCK) +banks=4 $(STUCK_BANK1) +expect_fail=1)
	$(call check_sim,$(MBIST_DIR)/stuck_bank2.log,oec_mbist_tb,PASS mbist 4 banks$(,) fail found in macro 2,\
	    $(MBIST_STUCK) +banks=4 $(STUCK_BANK2) +expect_fail=2)
	$(call check_sim,$(MBIST_DIR)/refused_stuck_bank3.log,oec_mbist_tb,PASS mbist 4 banks$(,) 8 refused$(,) fail found in macro 3,\
	    $(MBIST_STUCK) +banks=8 $(STUCK_BANK3) +expect_fail=3)
	$(call check_sim,$(MBIST_DIR)/stuck_symbol_lo.log,oec_mbist_tb,PASS mbist 4 banks$(,) fail found in macro 8,\
	    $(MBIST_STUCK) +banks=4 $(STUCK_SYMBOL_LO) +expect_fail=8)
	$(call check_sim,$(MBIST_DIR)/stuck_symbol.log,oec_mbist_tb,PASS mbist 4 banks$(,) fail found in macro 9,\
	    $(MBIST_STUCK) +banks=4 $(STUCK_SYMBOL) +expect_fail=9)

check-mbist-bad: $(CHECKS_RTL)
	$(call check_sim,$(CHECKS_BAD)/mbist.log,oec_mbist_tb,PASS mbist 4 banks,$(MBIST_STUCK) +banks=4 $(STUCK_BANK2))

# Symbol halves numbered 4 and 5, by their place among the six macros
$(CHECKS_BAD)/oec_b4_mbist.sv: rtl/b4/oec_b4_mbist.sv tests/mbist/symbol_numbers.sed
	$(call patch_copy,tests/mbist/symbol_numbers.sed,$<,$@)

$(CHECKS_BAD)/rtl_mbist_numbers.f: $(CHECKS_RTL) $(CHECKS_BAD)/oec_b4_mbist.sv
	$(call swap_list,rtl/b4/oec_b4_mbist.sv,$(CHECKS_BAD)/oec_b4_mbist.sv,$@)

check-mbist-bad-numbers: $(CHECKS_BAD)/rtl_mbist_numbers.f
	$(call check_sim,$(CHECKS_BAD)/mbist_numbers.log,oec_mbist_tb,PASS mbist 4 banks$(,) fail found in macro 9,\
	    -f $(CHECKS_BAD)/rtl_mbist_numbers.f -f tests/mbist/mbist_stuck.f $(CHECKS_PART) +banks=4 $(STUCK_SYMBOL) \
	    +expect_fail=9)
endif

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each bad run must fail, and for its own reason: the bench ran to its end and
# named the planted fault.
BAD_INPUTS := check-xreset-bad $(if $(SWITCHED_REGION),check-isolation-bad check-isolation-bad-clear) check-mbist-bad \
              $(if $(filter-out 8,$(FITTED_BANKS)),check-mbist-bad-numbers)

check-bad-inputs:
	@mkdir -p $(CHECKS_BAD)
	@rm -f $(CHECKS_BAD)/*.log $(CHECKS_BAD)/*.out
	@for target in $(BAD_INPUTS); do \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MK) $(CHECKS_PART_VARS) $$target > $(CHECKS_BAD)/$$target.out 2>&1; then \
	    echo "checks.mk: $$target passed, but its input is bad"; exit 1; fi; \
	  echo "checks.mk: $$target failed as it must"; \
	done
	@grep -q 'unknown control output: tx_tuser' $(CHECKS_BAD)/xreset.log && grep -q 'FAIL xreset' $(CHECKS_BAD)/xreset.log \
	  || { echo "checks.mk: xreset bad run failed without naming tx_tuser"; exit 1; }
ifneq ($(SWITCHED_REGION),)
	@grep -q 'always-on bank_read_data differs' $(CHECKS_BAD)/isolation.log && grep -q 'FAIL isolation' $(CHECKS_BAD)/isolation.log \
	  || { echo "checks.mk: isolation bad run failed without naming bank_read_data"; exit 1; }
	@grep -q 'always-on bank_read_data differs' $(CHECKS_BAD)/isolation_clear.log \
	  && grep -q 'FAIL isolation' $(CHECKS_BAD)/isolation_clear.log \
	  || { echo "checks.mk: uncleared bank 7 not found by the isolation check"; exit 1; }
else
	@echo "checks.mk: the isolation bad inputs have no object in $(TOP) (no switched region)"
endif
	@grep -q 'MBIST reports fail in macro $(MBIST_BAD_MACRO)' $(CHECKS_BAD)/mbist.log && grep -q 'FAIL mbist' $(CHECKS_BAD)/mbist.log \
	  || { echo "checks.mk: mbist bad run failed without naming macro $(MBIST_BAD_MACRO)"; exit 1; }
ifneq ($(FITTED_BANKS),8)
	@grep -q 'MBIST fails in macro 5, expected 9' $(CHECKS_BAD)/mbist_numbers.log \
	  && grep -q 'FAIL mbist' $(CHECKS_BAD)/mbist_numbers.log \
	  || { echo "checks.mk: renumbered symbol halves not found by the mbist check"; exit 1; }
endif
	@echo "checks.mk: PASS bad inputs"
