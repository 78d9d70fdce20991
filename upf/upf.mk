# ============================================================================
# upf.mk  UPF of the final netlist and its domain check
# ============================================================================

TOP             ?= oec_top
UPF_SOURCE      ?= upf/$(TOP).upf
UPF_FINAL       := $(FINAL_DIR)/final/$(TOP).upf
DOMAINS_DIR     ?= $(FINAL_DIR)/checks_domains
DOMAINS_BAD     := $(DOMAINS_DIR)/bad
FINAL_LAYOUT    := $(FINAL_DIR)/final/$(TOP).odb $(FINAL_DIR)/final/$(TOP).v
UPF_SCRIPTS     := upf/upf_intent.tcl flow/settings.tcl $(PART_SETTINGS)
SWITCHED_REGION ?= PD_BANKHI

ifeq ($(strip $(LAYOUT_SCRIPT)),)
$(error upf.mk needs LAYOUT_SCRIPT of tools/layout.mk)
endif

# ----------------------------------------------------------------------------
# UPF of the final netlist
# ----------------------------------------------------------------------------
$(UPF_FINAL): $(FINAL_LAYOUT) $(UPF_SOURCE) upf/write_upf.tcl flow/region_supply.tcl $(UPF_SCRIPTS)
	RESULTS_DIR=$(FINAL_DIR) UPF_SOURCE=$(UPF_SOURCE) UPF_OUT=$@ \
	  $(LAYOUT_SCRIPT) upf/write_upf.tcl > $(FINAL_DIR)/final/upf.log 2>&1 < /dev/null \
	  || { tail -5 $(FINAL_DIR)/final/upf.log; rm -f $@; exit 1; }
	@grep '^write_upf:' $(FINAL_DIR)/final/upf.log

# ----------------------------------------------------------------------------
# Check run: $(call domain_check,LOG,DATABASE,UPF)
# ----------------------------------------------------------------------------
define domain_check
	@mkdir -p $(dir $(1))
	@status=0; \
	  RESULTS_DIR=$(FINAL_DIR) DOMAIN_DB=$(2) DOMAIN_UPF=$(3) DOMAIN_NETLIST=$(FINAL_DIR)/final/$(TOP).v \
	    $(LAYOUT_SCRIPT) upf/check_domains.tcl > $(1) 2>&1 < /dev/null || status=$$?; \
	  echo $$status > $(1).status; \
	  grep -E '^check_domains: [a-z0-9/]|^Error' $(1) || true
endef

.PHONY: check-domains check-domains-bad check-domains-bad-supply check-domains-bad-upf

# A part without the switched region has one domain, so every cell is on VDD
# and there is no clamp
ifeq ($(SWITCHED_REGION),)
check-domains check-domains-bad check-domains-bad-supply check-domains-bad-upf:
	@echo "upf.mk: $@ has no object in $(TOP), which has no switched region"
else

# Every netlist instance on the power net of its UPF domain, and every
# isolation enable on the isolation supply
check-domains: $(UPF_FINAL) $(FINAL_LAYOUT) upf/check_domains.tcl $(UPF_SCRIPTS)
	$(call domain_check,$(DOMAINS_DIR)/check.log,$(FINAL_DIR)/final/$(TOP).odb,$(UPF_FINAL))
	@log=$(DOMAINS_DIR)/check.log; \
	  if [ "$$(cat $$log.status)" -ne 0 ] || ! grep -qx 'check_domains: PASS' $$log; then \
	    grep -m 10 '^check_domains: FAIL ' $$log || true; \
	    echo "upf.mk: FAIL domain check, log $$log"; exit 1; fi; \
	  echo "upf.mk: PASS domain check"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# A copy of the database with the VDD pin of one always-on clamp on VDD_SW,
# and a copy of the UPF without one buffer of the region. Each target passes
# only when the check fails on its planted instance, and on no other supply.
$(DOMAINS_BAD)/$(TOP).odb $(DOMAINS_BAD)/$(TOP).upf &: $(UPF_FINAL) $(FINAL_LAYOUT) \
    tests/cases/domain_faults.tcl $(UPF_SCRIPTS)
	@mkdir -p $(DOMAINS_BAD)
	RESULTS_DIR=$(FINAL_DIR) BAD_DIR=$(DOMAINS_BAD) DOMAIN_UPF=$(UPF_FINAL) \
	  $(LAYOUT_SCRIPT) tests/cases/domain_faults.tcl > $(DOMAINS_BAD)/faults.log 2>&1 < /dev/null \
	  || { tail -5 $(DOMAINS_BAD)/faults.log; exit 1; }
	@grep '^domain_faults:' $(DOMAINS_BAD)/faults.log

# Verdict on a bad input: $(call domain_bad,LOG,NAME FILE)
define domain_bad
	@log=$(1); name=$$(cat $(2)); \
	  if [ "$$(cat $$log.status)" -eq 0 ]; then echo "upf.mk: the bad input passed, log $$log"; exit 1; fi; \
	  grep -qxF "check_domains: FAIL $$name is in PD_AON, but its VDD pin is on VDD_SW" $$log \
	    && grep -qx 'check_domains: supply FAIL 1 of [0-9]* instances off their domain' $$log \
	    || { echo "upf.mk: the bad input failed without naming $$name alone, log $$log"; exit 1; }; \
	  echo "upf.mk: PASS bad input, $$name found off its domain"
endef

check-domains-bad-supply: $(DOMAINS_BAD)/$(TOP).odb upf/check_domains.tcl $(UPF_SCRIPTS)
	$(call domain_check,$(DOMAINS_BAD)/supply.log,$(DOMAINS_BAD)/$(TOP).odb,$(UPF_FINAL))
	$(call domain_bad,$(DOMAINS_BAD)/supply.log,$(DOMAINS_BAD)/aon_cell.txt)

check-domains-bad-upf: $(DOMAINS_BAD)/$(TOP).upf upf/check_domains.tcl $(UPF_SCRIPTS)
	$(call domain_check,$(DOMAINS_BAD)/upf.log,$(FINAL_DIR)/final/$(TOP).odb,$(DOMAINS_BAD)/$(TOP).upf)
	$(call domain_bad,$(DOMAINS_BAD)/upf.log,$(DOMAINS_BAD)/region_buffer.txt)

check-domains-bad: check-domains-bad-supply check-domains-bad-upf
endif
