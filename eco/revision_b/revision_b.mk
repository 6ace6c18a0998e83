# ------------------------------------------------------------------
# revision_b.mk : revision B, a metal-only change on release 1.2
# ------------------------------------------------------------------

REVB_DIR         := build/das_chip_revision_b
REVB_SRC         := $(REVB_DIR)/src
REVB_STAMPS      := $(REVB_DIR)/stamps
REVB_PATCHES     := eco/revision_b/rtl.patch eco/revision_b/model.patch eco/revision_b/tb.patch
REVB_BASE_FILES  := $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py)

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------

# The frozen sources are copied and patched, and the patched model
# writes the copy's testbench cases
.PHONY: revision-b-src

revision-b-src: $(REVB_SRC)/design.stamp

$(REVB_STAMPS)/src.sha256: $(REVB_BASE_FILES) $(REVB_PATCHES) eco/revision_b/revision_b.mk FORCE
	@mkdir -p $(REVB_STAMPS)
	@sha256sum $(REVB_BASE_FILES) $(REVB_PATCHES) eco/revision_b/revision_b.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revision-b-src: inputs changed"; fi

$(REVB_SRC)/design.stamp: $(REVB_STAMPS)/src.sha256
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)/tests
	cp -r rtl tb model $(REVB_SRC)/
	for patch_file in $(REVB_PATCHES); do \
		[ -s $$patch_file ] || continue; \
		patch -p1 --no-backup-if-mismatch -d $(REVB_SRC) < $$patch_file || exit 1; \
	done
	$(PYTHON) $(REVB_SRC)/model/gen_cases.py
	cp $< $@
