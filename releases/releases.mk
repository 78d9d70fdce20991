# ============================================================================
# releases.mk  Release 1.1 rebuilt from its release commit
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
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS GIT_DIR=$(RELEASE_GIT_DIR) \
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
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS GIT_DIR=$(RELEASE_GIT_DIR) \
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
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS GIT_DIR=$(RELEASE_GIT_DIR) \
	  $(MAKE) -C $(RELEASE_1_1_SRC) signoff LAYOUT_THREADS=$(RELEASE_1_1_THREADS)

release-1.1-views: $(RELEASE_1_1_DIR)/checked
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS GIT_DIR=$(RELEASE_GIT_DIR) \
	  $(MAKE) -C $(RELEASE_1_1_SRC) views check-views LAYOUT_THREADS=$(RELEASE_1_1_THREADS)

# ----------------------------------------------------------------------------
# Release 1.1 from this tree
# ----------------------------------------------------------------------------
# The ECO stages of this tree read the present flow files, and must still give
# the layout of release 1.1
.PHONY: check-release-1.1-eco
check-release-1.1-eco: build/eco/final/oec_top.gds build/oec_top/synth/oec_top.v
	{ python3 scripts/gds_digest.py build/eco/final/oec_top.gds | cut -d ' ' -f 1 | sed 's|$$|  eco/final/oec_top.gds|'; \
	  cd build && sha256sum eco/final/oec_top.def eco/final/oec_top.v oec_top/synth/oec_top.v; } > build/release-1.1-eco.sha256
	diff releases/release-1.1.sha256 build/release-1.1-eco.sha256
	@echo "releases.mk: the ECO of this tree gives the layout of release 1.1"

# ----------------------------------------------------------------------------
# Release 2.0 from this tree
# ----------------------------------------------------------------------------
# The grade's layout of this tree, built at its pinned thread count, must be
# the layout of run r15. Paths count from the build folder.
RELEASE_2_0_FILES := g900/final/oec_top.def g900/final/oec_top.v g900/synth/oec_top.v

build/release-2.0.sha256: build/g900/final/oec_top.gds build/g900/final/oec_top.def build/g900/synth/oec_top.v \
    releases/release-2.0.sha256 scripts/gds_digest.py
	{ python3 scripts/gds_digest.py build/g900/final/oec_top.gds | cut -d ' ' -f 1 | sed 's|$$|  g900/final/oec_top.gds|'; \
	  cd build && sha256sum $(RELEASE_2_0_FILES); } > $@.found
	diff <(grep -v "^#" releases/release-2.0.sha256) $@.found
	mv $@.found $@
	@echo "releases.mk: the layout of this tree is release 2.0, the layout of run r15"

.PHONY: release-2.0
release-2.0: build/release-2.0.sha256

# ----------------------------------------------------------------------------
# Release 2.1 from this tree
# ----------------------------------------------------------------------------
# The ECO of revision 3 on release 2.0 must give the layout of runs r18 and
# r19, which were equal. Paths count from the build folder.
RELEASE_2_1_FILES := g900eco/final/oec_top.def g900eco/final/oec_top.v g900eco/synth/oec_top.v

.PHONY: release-2.1
ifeq ($(REVISION),3)
build/release-2.1.sha256: build/g900eco/final/oec_top.gds build/g900eco/final/oec_top.def build/g900eco/final/oec_top.v \
    build/g900eco/synth/oec_top.v releases/release-2.1.sha256 scripts/gds_digest.py
	{ python3 scripts/gds_digest.py build/g900eco/final/oec_top.gds | cut -d ' ' -f 1 | sed 's|$$|  g900eco/final/oec_top.gds|'; \
	  cd build && sha256sum $(RELEASE_2_1_FILES); } > $@.found
	diff <(grep -v "^#" releases/release-2.1.sha256) $@.found
	mv $@.found $@
	@echo "releases.mk: the ECO of this tree is release 2.1, the layout of runs r18 and r19"

release-2.1: build/release-2.1.sha256
else
release-2.1:
	@echo "releases.mk: release 2.1 is revision 3: make GRADE=g900 REVISION=3 release-2.1"; exit 1
endif
