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

$(REV3_DIR)/rtl/.copied: $(call stamped,$(sort $(wildcard rtl/*.sv)) $(REV3_RTL_PATCH))
	$(call rev3_copy,rtl,$(REV3_RTL_PATCH))

$(REV3_DIR)/tb/.copied: $(call stamped,$(sort $(wildcard tb/*.sv tb/bench.f)) $(REV3_TB_PATCH))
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
