# ============================================================================
# revision3.mk  Revision 3 copies of the RTL and testbench
# ============================================================================

include scripts/stamps.mk

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------
# rtl/ and tb/ stay revision 2, which judges releases 1.1 and 2.0. Revision 3
# is each folder copied and patched, and its file list names the copies.
REV3_DIR       := build/rev3
# An empty patch name (make REV3_RTL_PATCH=) copies the folder unpatched, to
# see the new bench fail on revision 2
REV3_RTL_PATCH ?= eco/rtl_revision3.patch
REV3_TB_PATCH  ?= eco/tb_revision3.patch
REV3_RTL       := $(patsubst rtl/%,$(REV3_DIR)/rtl/%,$(sort $(wildcard rtl/*.sv)))
REV3_TB        := $(patsubst tb/%,$(REV3_DIR)/tb/%,$(sort $(wildcard tb/*.sv)))
REV3_BENCH_F   := $(REV3_DIR)/bench.f
uppercase       = $(subst rtl,RTL,$(subst tb,TB,$(1)))

# Stage command: $(call rev3_copy,FOLDER,PATCH)
define rev3_copy
	rm -rf $(REV3_DIR)/$(1).new
	mkdir -p $(REV3_DIR)/$(1).new
	cp -r $(1) $(REV3_DIR)/$(1).new/
	$(if $(2),patch -d $(REV3_DIR)/$(1).new -p1 --quiet --no-backup-if-mismatch < $(2))
	rm -rf $(REV3_DIR)/$(1)
	mv $(REV3_DIR)/$(1).new/$(1) $(REV3_DIR)/$(1)
	rm -rf $(REV3_DIR)/$(1).new
	touch $(REV3_DIR)/$(1)/.copied
endef

# The name of each patch is kept in a file of its own, so that a copy made
# with another patch, or none, is made again
$(REV3_DIR)/rtl.patch-name $(REV3_DIR)/tb.patch-name: $(REV3_DIR)/%.patch-name: FORCE
	@mkdir -p $(REV3_DIR)
	@echo '$(REV3_$(call uppercase,$*)_PATCH)' | cmp -s - $@ || echo '$(REV3_$(call uppercase,$*)_PATCH)' > $@

$(REV3_DIR)/rtl/.copied: $(call stamped,$(sort $(wildcard rtl/*.sv)) $(REV3_RTL_PATCH)) $(REV3_DIR)/rtl.patch-name
	$(call rev3_copy,rtl,$(REV3_RTL_PATCH))

$(REV3_DIR)/tb/.copied: $(call stamped,$(sort $(wildcard tb/*.sv tb/bench.f)) $(REV3_TB_PATCH)) $(REV3_DIR)/tb.patch-name
	$(call rev3_copy,tb,$(REV3_TB_PATCH))

$(REV3_RTL): $(REV3_DIR)/rtl/.copied
$(REV3_TB): $(REV3_DIR)/tb/.copied

# The bench's file list with the copies in place of rtl/ and tb/
$(REV3_BENCH_F): $(REV3_DIR)/tb/.copied $(REV3_DIR)/rtl/.copied
	sed -e 's|^rtl/|$(REV3_DIR)/rtl/|' -e 's|^tb/|$(REV3_DIR)/tb/|' $(REV3_DIR)/tb/bench.f > $@.new
	mv $@.new $@

.PHONY: rev3-copies
rev3-copies: $(REV3_RTL) $(REV3_TB) $(REV3_BENCH_F)
	@echo "revision3.mk: RTL and bench of revision 3 in $(REV3_DIR)"

ifeq ($(REVISION),3)

# ----------------------------------------------------------------------------
# Release 2.0 as the start
# ----------------------------------------------------------------------------
# A make of the grade alone builds release 2.0 and its views, which the ECO
# starts from and compares with
sub_make_g900 = env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) GRADE=g900 REVISION= $(1) \
                > $(REV3_WORK)/$(2).log 2>&1 || { tail -20 $(REV3_WORK)/$(2).log; exit 1; }
REV3_WORK := build/g900eco/work

.PHONY: rev3-start
rev3-start: build/g900eco/start.sha256
	@cat $<

build/g900/views/oec_top.lef $(foreach corner,SS TT FF,build/g900/views/oec_top_$(corner).lib) &: \
    build/g900eco/start.sha256
	mkdir -p $(REV3_WORK)
	$(call sub_make_g900,build/g900/views/oec_top.lef $(foreach corner,SS TT FF,build/g900/views/oec_top_$(corner).lib),views_2_0)

# ----------------------------------------------------------------------------
# Patch screen and spare choice
# ----------------------------------------------------------------------------
# Every endpoint of release 2.0's netlist with the patch must match the
# synthesis of revision 3, and without it must not
REV3_SLOTS   := eco/slots_revision3.txt
REV3_SCREEN   = python3 eco/eco_diff.py --start $(REV3_WORK)/start.json --new $(REV3_WORK)/new.json \
                $(addprefix --liberty ,$(ECO_LIBS)) --slots $(REV3_SLOTS) --inserted-port 'scan_out\[\d+\]'

$(REV3_WORK)/start.json: build/g900eco/start.sha256
	mkdir -p $(REV3_WORK)
	yosys -q -p "$(ECO_READ_LIBS) read_verilog build/g900/final/oec_top.v; hierarchy -top oec_top; write_json $@"

$(REV3_WORK)/new.json: $(SYNTH_NETLIST)
	mkdir -p $(REV3_WORK)
	yosys -q -p "$(ECO_READ_LIBS) read_verilog $<; hierarchy -top oec_top; write_json $@"

.PHONY: spare-screen spare-screen-bad spare-choice rev3-record
spare-screen: $(REV3_WORK)/start.json $(REV3_WORK)/new.json eco/eco_diff.py $(REV3_SLOTS) eco/revision3_spares.patch
	$(REV3_SCREEN) --patch eco/revision3_spares.patch --report $(REV3_WORK)/screen.txt

spare-screen-bad: $(REV3_WORK)/start.json $(REV3_WORK)/new.json eco/eco_diff.py $(REV3_SLOTS)
	! $(REV3_SCREEN) --report $(REV3_WORK)/screen_without_patch.txt

# Each used spare must be the one of its kind and domain that adds least wire
spare-choice: build/g900eco/start.sha256
	python3 eco/spare_choice.py --def build/g900/final/oec_top.def --patch eco/revision3_spares.patch

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
# Layers and nets routed again, and the views against release 2.0's: LEF
# unchanged, Liberty tables that moved by 0.5 ps or more
rev3-record: build/g900eco/final/oec_top.def build/g900/views/oec_top.lef layout-views
	python3 scripts/eco_layers.py --start build/g900/final/oec_top.def --final build/g900eco/final/oec_top.def \
	  > $(REV3_WORK)/layers.txt
	head -n 12 $(REV3_WORK)/layers.txt
	diff build/g900/views/oec_top.lef $(VIEWS_DIR)/oec_top.lef
	@echo "revision3.mk: LEF of release 2.1 equals release 2.0's"
	for corner in SS TT FF; do \
	  python3 scripts/compare_liberty.py build/g900/views/oec_top_$$corner.lib $(VIEWS_DIR)/oec_top_$$corner.lib \
	    > $(REV3_WORK)/liberty_$$corner.txt; head -n 8 $(REV3_WORK)/liberty_$$corner.txt; done

endif
