# ============================================================================
# eco.mk  Nets for the patch and its screen against the new synthesis
# ============================================================================

ECO_JSON_DIR := $(ECO_DIR)/json
ECO_LIBS     := $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                  SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz)) \
                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
ECO_READ_LIBS = $(foreach lib,$(ECO_LIBS),read_liberty -lib $(lib);)
ECO_SCRIPTS  := eco/eco_diff.py eco/eco_nets.py eco/slots.txt
ECO_SCREEN    = python3 eco/eco_diff.py --start $(ECO_JSON_DIR)/start.json --new $(ECO_JSON_DIR)/new.json \
                $(addprefix --liberty ,$(ECO_LIBS)) --slots eco/slots.txt --inserted-port 'scan_out\[\d+\]'

# ----------------------------------------------------------------------------
# Netlists as JSON
# ----------------------------------------------------------------------------
$(ECO_JSON_DIR)/start.json: $(RELEASE_FINAL)/oec_top.v
	mkdir -p $(ECO_JSON_DIR)
	yosys -q -p "$(ECO_READ_LIBS) read_verilog $<; hierarchy -top oec_top; write_json $@"

$(ECO_JSON_DIR)/new.json: $(SYNTH_NETLIST)
	mkdir -p $(ECO_JSON_DIR)
	yosys -q -p "$(ECO_READ_LIBS) read_verilog $<; hierarchy -top oec_top; write_json $@"

# The release's RTL as plain gates, keeping the names of its signals
$(ECO_JSON_DIR)/reference.json: $(RELEASE_SRC)/Makefile
	mkdir -p $(ECO_JSON_DIR)
	yosys -q -p "$(ECO_READ_LIBS) read_slang $(addprefix $(RELEASE_SRC)/,$(shell python3 -c 'import json; \
	  print(" ".join(json.load(open("$(RELEASE_SRC)/design.json"))["files"]))')) --top oec_top; \
	  hierarchy -top oec_top; proc; flatten; opt_clean; memory -nomap; memory_map; opt -fast; techmap; opt -fast; \
	  opt_clean; write_json $@"

# ----------------------------------------------------------------------------
# Nets and screen
# ----------------------------------------------------------------------------
# The release nets that carry the signals which the patch gates
ECO_SIGNALS := 'u_modify\.(accepted|update_keep|outcome\[\d\])' '(message_credit_return|completion_credit_return)' \
               'occupancy_insert' 'result\[(8|9|10|13|14|417|418)\]' 'u_control\.u_ring_node\.read_value\[[01]\]'

.PHONY: eco-nets eco-screen eco-screen-bad eco-record
eco-nets: $(ECO_JSON_DIR)/start.json $(ECO_JSON_DIR)/reference.json $(ECO_SCRIPTS)
	python3 eco/eco_nets.py --start $(ECO_JSON_DIR)/start.json --reference $(ECO_JSON_DIR)/reference.json \
	  $(addprefix --liberty ,$(ECO_LIBS)) --slots eco/slots.txt $(addprefix --signal ,$(ECO_SIGNALS)) \
	  --out $(ECO_DIR)/nets.txt

# Every endpoint of the patched release netlist must match the new synthesis,
# and the release netlist without the patch must not
eco-screen: $(ECO_JSON_DIR)/start.json $(ECO_JSON_DIR)/new.json $(ECO_SCRIPTS) $(ECO_PATCH)
	$(ECO_SCREEN) --patch $(ECO_PATCH) --report $(ECO_DIR)/screen.txt

eco-screen-bad: $(ECO_JSON_DIR)/start.json $(ECO_JSON_DIR)/new.json $(ECO_SCRIPTS)
	! $(ECO_SCREEN) --report $(ECO_DIR)/screen_without_patch.txt

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
# Layers and nets that the ECO routed again, and the views against release 1.0:
# LEF unchanged, Liberty tables that moved by 0.5 ps or more
eco-record: $(ECO_DIR)/final/oec_top.def $(RELEASE_VIEWS)/oec_top.lef layout-views
	python3 scripts/eco_layers.py --start $(RELEASE_FINAL)/oec_top.def --final $(ECO_DIR)/final/oec_top.def \
	  > $(ECO_DIR)/layers.txt
	head -n 12 $(ECO_DIR)/layers.txt
	diff $(RELEASE_VIEWS)/oec_top.lef $(VIEWS_DIR)/oec_top.lef
	@echo "eco.mk: LEF of the ECO equals release 1.0's"
	for corner in SS TT FF; do \
	  python3 scripts/compare_liberty.py $(RELEASE_VIEWS)/oec_top_$$corner.lib $(VIEWS_DIR)/oec_top_$$corner.lib \
	    > $(ECO_DIR)/liberty_$$corner.txt; head -n 8 $(ECO_DIR)/liberty_$$corner.txt; done
