# ============================================================================
# releases.mk  Older releases rebuilt from their release commits
# ============================================================================

include scripts/stamps.mk

# ----------------------------------------------------------------------------
# Source and build
# ----------------------------------------------------------------------------
RELEASE_1_1_COMMIT  := e6d73d948825d6bab750b42723ee134493a6e39b
RELEASE_1_1_DIR     := build/release-1.1
RELEASE_1_1_SRC     := $(RELEASE_1_1_DIR)/src
RELEASE_1_1_BUILD   := $(RELEASE_1_1_SRC)/build
RELEASE_1_1_THREADS := 4

# The release's make extracts release 1.0 from the history itself, so its
# git commands are pointed at this checkout's history.
RELEASE_GIT_DIR = $(shell git rev-parse --absolute-git-dir 2>/dev/null)

# A release's make reads none of the settings that this make exports
RELEASE_MAKE = env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS -u SDC_FILE -u CHECKS_DIR -u DESIGN_JSON GIT_DIR=$(RELEASE_GIT_DIR)

$(RELEASE_1_1_SRC)/Makefile:
	@git cat-file -e $(RELEASE_1_1_COMMIT)^{commit} 2>/dev/null || { \
	  echo "releases.mk: commit $(RELEASE_1_1_COMMIT) of release 1.1 is not in this checkout's history,"; \
	  echo "releases.mk: so release 1.1 can't be rebuilt. Fetch the full history (git fetch --unshallow)"; \
	  echo "releases.mk: and run make again."; exit 1; }
	rm -rf $(RELEASE_1_1_SRC)
	mkdir -p $(RELEASE_1_1_SRC)
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_SRC)

# The thread count is the one the release was built with, since the layout
# repeats exactly only at a fixed count
$(RELEASE_1_1_BUILD)/eco/final/oec_top.gds: $(RELEASE_1_1_SRC)/Makefile
	$(RELEASE_MAKE) \
	  $(MAKE) -C $(RELEASE_1_1_SRC) layout-final synth LAYOUT_THREADS=$(RELEASE_1_1_THREADS) \
	  > $(RELEASE_1_1_DIR)/build.log 2>&1 || { tail -20 $(RELEASE_1_1_DIR)/build.log; exit 1; }

$(RELEASE_1_1_BUILD)/eco/final/oec_top.def $(RELEASE_1_1_BUILD)/eco/final/oec_top.v \
$(RELEASE_1_1_BUILD)/oec_top/synth/oec_top.v: $(RELEASE_1_1_BUILD)/eco/final/oec_top.gds

# ----------------------------------------------------------------------------
# Check against the committed digests
# ----------------------------------------------------------------------------
# GDS dates are left out of its digest, since the writer stamps each write
# with its time
$(RELEASE_1_1_DIR)/checked: $(RELEASE_1_1_BUILD)/eco/final/oec_top.gds releases/release-1.1.sha256 scripts/gds_digest.py
	{ python3 scripts/gds_digest.py $(RELEASE_1_1_BUILD)/eco/final/oec_top.gds | cut -d ' ' -f 1 \
	    | sed 's|$$|  eco/final/oec_top.gds|'; \
	  cd $(RELEASE_1_1_BUILD) && sha256sum eco/final/oec_top.def eco/final/oec_top.v oec_top/synth/oec_top.v; } \
	  > $(RELEASE_1_1_DIR)/found.sha256
	diff releases/release-1.1.sha256 $(RELEASE_1_1_DIR)/found.sha256
	@echo "releases.mk: the rebuilt release 1.1 is the layout of run r12"
	touch $@

# The abstract that a speed grade must match
$(RELEASE_1_1_BUILD)/eco/views/oec_top.lef: $(RELEASE_1_1_DIR)/checked
	$(RELEASE_MAKE) \
	  $(MAKE) -C $(RELEASE_1_1_SRC) build/eco/views/oec_top.lef LAYOUT_THREADS=$(RELEASE_1_1_THREADS) \
	  > $(RELEASE_1_1_DIR)/lef.log 2>&1 || { tail -20 $(RELEASE_1_1_DIR)/lef.log; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# release-1.1-signoff runs the release's own sign-off, checks and power modes
# in its own tree, as they were released
.PHONY: release-1.1 release-1.1-signoff release-1.1-views
release-1.1: $(RELEASE_1_1_DIR)/checked

release-1.1-signoff: $(RELEASE_1_1_DIR)/checked
	$(RELEASE_MAKE) \
	  $(MAKE) -C $(RELEASE_1_1_SRC) signoff LAYOUT_THREADS=$(RELEASE_1_1_THREADS)

release-1.1-views: $(RELEASE_1_1_DIR)/checked
	$(RELEASE_MAKE) \
	  $(MAKE) -C $(RELEASE_1_1_SRC) views check-views LAYOUT_THREADS=$(RELEASE_1_1_THREADS)

# ----------------------------------------------------------------------------
# Releases 2.0 and 2.1
# ----------------------------------------------------------------------------
# Each is extracted from its release commit into a folder of its own and built
# by its own make at the thread count it was released with. The digests count
# paths from the release's build folder, the GDS without its dates.
# $(call release_rules,NAME,COMMIT,THREADS,MAKE ARGUMENTS,GDS,OTHER FILES)
define release_rules
RELEASE_$(1)_DIR := build/release-$(1)

build/release-$(1)/src/Makefile:
	@git cat-file -e $(2)^{commit} 2>/dev/null || { \
	  echo "releases.mk: commit $(2) of release $(1) is not in this checkout's history,"; \
	  echo "releases.mk: so release $(1) can't be rebuilt. Fetch the full history (git fetch --unshallow)"; \
	  echo "releases.mk: and run make again."; exit 1; }
	rm -rf build/release-$(1)/src
	mkdir -p build/release-$(1)/src
	git archive $(2) | tar -x -C build/release-$(1)/src

build/release-$(1)/src/build/$(5): build/release-$(1)/src/Makefile
	$$(RELEASE_MAKE) \
	  $$(MAKE) -C build/release-$(1)/src $(4) LAYOUT_THREADS=$(3) \
	  > build/release-$(1)/build.log 2>&1 || { tail -20 build/release-$(1)/build.log; exit 1; }

build/release-$(1)/checked: build/release-$(1)/src/build/$(5) releases/release-$(1).sha256 scripts/gds_digest.py
	{ python3 scripts/gds_digest.py build/release-$(1)/src/build/$(5) | cut -d ' ' -f 1 | sed 's|$$$$|  $(5)|'; \
	  cd build/release-$(1)/src/build && sha256sum $(6); } > build/release-$(1)/found.sha256
	diff <(grep -v "^#" releases/release-$(1).sha256) build/release-$(1)/found.sha256
	@echo "releases.mk: the rebuilt release $(1) equals its digests"
	touch $$@

.PHONY: release-$(1)
release-$(1): build/release-$(1)/checked
endef

$(eval $(call release_rules,2.0,bf8861287c88d532e9d238f836f38bad10742af4,8,GRADE=g900 layout-final synth,g900/final/oec_top.gds,g900/final/oec_top.def g900/final/oec_top.v g900/synth/oec_top.v))
$(eval $(call release_rules,2.1,e1b7fdbce482c9cb258a83c6dd922a28b6e054db,8,GRADE=g900 REVISION=3 layout-final synth,g900eco/final/oec_top.gds,g900eco/final/oec_top.def g900eco/final/oec_top.v g900eco/synth/oec_top.v))

# The abstract of release 2.0, which 3.0's must equal
build/release-2.0/src/build/g900/views/oec_top.lef: build/release-2.0/checked
	$(RELEASE_MAKE) \
	  $(MAKE) -C build/release-2.0/src GRADE=g900 build/g900/views/oec_top.lef LAYOUT_THREADS=8 \
	  > build/release-2.0/lef.log 2>&1 || { tail -20 build/release-2.0/lef.log; exit 1; }

.PHONY: releases
releases: release-1.1 release-2.0 release-2.1 release-3.0 release-4.0

# ----------------------------------------------------------------------------
# Releases 3.0 and 4.1
# ----------------------------------------------------------------------------
# Each is rebuilt from its release commit as 2.0 and 2.1 are. Release 4.1 is
# the layout of release 4.0, so it is checked against 4.0's digests; its make
# builds its own 8-bank layout first and checks that against 3.0's.
$(eval $(call release_rules,3.0,e8b0179d61c4e34edc8ad38d51fb72f9483e5b16,8,GRADE=g900 layout-final synth,g900/final/oec_top.gds,g900/final/oec_top.def g900/final/oec_top.v g900/synth/oec_top.v))
$(eval $(call release_rules,4.0,2dcc4d4ba9618882d65fba99391444d31c804ee6,8,GRADE=b4 layout-final synth,b4/final/oec_top_b4.gds,b4/final/oec_top_b4.def b4/final/oec_top_b4.v b4/synth/oec_top_b4.v))

# ----------------------------------------------------------------------------
# Releases 5.0 and 5.1
# ----------------------------------------------------------------------------
# The layouts of this tree at their pinned thread count against the digests
# of a release's release run, one part at a time, so that each CI part checks
# the layout it builds. Paths count from the build folder. Release 5.1 lays
# out the 8-bank part anew; its derivative is that of release 5.0, so the
# derivative of this tree is checked against both, and the 8-bank part
# against 5.1's alone.
DIGEST_FILES := $(if $(filter b4,$(GRADE)),b4/final/oec_top_b4.gds b4/final/oec_top_b4.def \
    b4/final/oec_top_b4.v b4/synth/oec_top_b4.v,g900/final/oec_top.gds g900/final/oec_top.def \
    g900/final/oec_top.v g900/synth/oec_top.v)

# $(call part_digests,BUILD FOLDER,OUTPUT): the GDS without its dates, then
# the other files as they are
define part_digests
	mkdir -p $(dir $(2))
	{ for file in $(DIGEST_FILES); do \
	    if [ "$${file##*.}" = gds ]; then \
	      python3 scripts/gds_digest.py $(1)/$$file | cut -d ' ' -f 1 | sed "s|$$|  $$file|"; \
	    else \
	      (cd $(1) && sha256sum $$file); \
	    fi; \
	  done; } > $(2)
endef

# $(call digest_expected,RELEASE): the release's digests of this part
digest_expected = grep -v '^\#' releases/release-$(1).sha256 | grep -F -f <(printf '  %s\n' $(DIGEST_FILES))

# $(call digest_rules,RELEASE): check-digest-RELEASE, its bad input (a copy of
# the build whose synthesis netlist holds one added cell, which must fail on
# that file alone), and digests-RELEASE, which writes the digest file from a
# build in the release run
define digest_rules
.PHONY: check-digest-$(1) check-digest-$(1)-bad digests-$(1) digest-$(1)-part
check-digest-$(1): $$(addprefix build/,$$(DIGEST_FILES)) releases/release-$(1).sha256 scripts/gds_digest.py
	$$(call part_digests,build,$$(PART_DIR)/digest_$(1)/found.sha256)
	test "$$$$($$(call digest_expected,$(1)) | wc -l)" -eq 4
	diff <($$(call digest_expected,$(1))) $$(PART_DIR)/digest_$(1)/found.sha256
	@echo "releases.mk: the layout of $$(TOP) in this tree is that of release $(1)"

check-digest-$(1)-bad: $$(addprefix build/,$$(DIGEST_FILES)) releases/release-$(1).sha256 scripts/gds_digest.py
	rm -rf $$(PART_DIR)/digest_$(1)/bad
	for file in $$(DIGEST_FILES); do mkdir -p $$(PART_DIR)/digest_$(1)/bad/$$$$(dirname $$$$file); \
	  ln -s $$(CURDIR)/build/$$$$file $$(PART_DIR)/digest_$(1)/bad/$$$$file; done
	synth=$$(filter %/synth/$$(TOP).v,$$(DIGEST_FILES)); rm $$(PART_DIR)/digest_$(1)/bad/$$$$synth; \
	  sed 's/^endmodule$$$$/  TIELOx1_ASAP7_75t_R added_tie ();\nendmodule/' build/$$$$synth > $$(PART_DIR)/digest_$(1)/bad/$$$$synth
	$$(call part_digests,$$(PART_DIR)/digest_$(1)/bad,$$(PART_DIR)/digest_$(1)/bad.sha256)
	! diff <($$(call digest_expected,$(1))) $$(PART_DIR)/digest_$(1)/bad.sha256 > $$(PART_DIR)/digest_$(1)/bad.diff
	test "$$$$(grep -c '^[<>]' $$(PART_DIR)/digest_$(1)/bad.diff)" -eq 2
	grep -q '/synth/$$(TOP).v$$$$' $$(PART_DIR)/digest_$(1)/bad.diff
	@echo "releases.mk: a synthesis netlist with one added cell fails release $(1)'s digests"

digests-$(1):
	$$(MAKE) GRADE=g900 --no-print-directory digest-$(1)-part
	$$(MAKE) GRADE=b4 --no-print-directory digest-$(1)-part
	{ echo "# Release $(1): date-free GDS digest by scripts/gds_digest.py, then sha256sum; paths from the build folder; written by make digests-$(1) and checked by make check-digest-$(1) in releases/releases.mk"; \
	  cat build/parts/oec_top_g900/digest_$(1)/part.sha256 build/parts/oec_top_b4/digest_$(1)/part.sha256; } > releases/release-$(1).sha256

digest-$(1)-part: $$(addprefix build/,$$(DIGEST_FILES)) scripts/gds_digest.py
	$$(call part_digests,build,$$(PART_DIR)/digest_$(1)/part.sha256)
endef

$(eval $(call digest_rules,5.0))
$(eval $(call digest_rules,5.1))

.PHONY: check-lef-2.0
# The abstract of 3.0 against release 2.0's, byte for byte
check-lef-2.0: $(VIEWS_DIR)/oec_top.lef build/release-2.0/src/build/g900/views/oec_top.lef
	diff build/release-2.0/src/build/g900/views/oec_top.lef $(VIEWS_DIR)/oec_top.lef
	@echo "releases.mk: the abstract equals release 2.0's"

# ----------------------------------------------------------------------------
# Views against the older releases
# ----------------------------------------------------------------------------
# The 0.9 GHz part against release 2.1, the 0.8 GHz part against release 1.1,
# each built by its own make. Liberty tables that moved by 0.5 ps or more are
# listed.
# The derivative is compared with the 8-bank layout of this tree, in
# build/g900, and has an abstract of its own. Its make builds that layout by
# the 8-bank part's make.
ifeq ($(GRADE),b4)
build/g900/final/oec_top.def build/g900/final/oec_top.odb build/g900/final/oec_top.spef &:
	$(MAKE) GRADE=g900 layout-final
else
$(OLDER_LAYOUT)/oec_top.odb: build/release-$(OLDER_RELEASE)/checked

OLDER_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(OLDER_VIEWS)/oec_top_$(corner).lib)

$(OLDER_LIBS) &: build/release-$(OLDER_RELEASE)/checked
	$(RELEASE_MAKE) \
	  $(MAKE) -C build/release-$(OLDER_RELEASE)/src $(OLDER_ARGS) $(patsubst build/release-$(OLDER_RELEASE)/src/%,%,$(OLDER_LIBS) $(OLDER_VIEWS)/oec_top.lef) \
	  LAYOUT_THREADS=$(if $(filter 1.1,$(OLDER_RELEASE)),$(RELEASE_1_1_THREADS),8) \
	  > build/release-$(OLDER_RELEASE)/views.log 2>&1 || { tail -20 build/release-$(OLDER_RELEASE)/views.log; exit 1; }

.PHONY: view-differences
view-differences: $(OLDER_LIBS) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/oec_top_$(corner).lib) $(VIEWS_DIR)/oec_top.lef
	mkdir -p $(PART_DIR)/older
	diff $(OLDER_VIEWS)/oec_top.lef $(VIEWS_DIR)/oec_top.lef
	@echo "releases.mk: the abstract equals release $(OLDER_RELEASE)'s"
	for corner in $(VIEW_CORNERS); do \
	  python3 scripts/compare_liberty.py $(OLDER_VIEWS)/oec_top_$$corner.lib $(VIEWS_DIR)/oec_top_$$corner.lib \
	    > $(PART_DIR)/older/liberty_$$corner.txt; head -n 8 $(PART_DIR)/older/liberty_$$corner.txt; done
endif
