# ------------------------------------------------------------------
# revision_b.mk : revision B, a metal-only change on release 1.2
# ------------------------------------------------------------------

REVB_BASE        := build/das_chip
REVB_DIR         := build/das_chip_revision_b
REVB_SRC         := $(REVB_DIR)/src
REVB_STAMPS      := $(REVB_DIR)/stamps
REVB_PATCHES     := eco/revision_b/rtl.patch eco/revision_b/model.patch eco/revision_b/tb.patch \
                    eco/revision_b/reset_sim.patch
REVB_BASE_FILES  := design.json $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py) $(wildcard scripts/reset_sim/*) $(wildcard tests/faults/*)

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------

# The frozen sources and the reset simulation are copied and patched,
# and the patched model writes the copy's testbench cases
.PHONY: revision-b-src

revision-b-src: $(REVB_SRC)/design.stamp

$(REVB_STAMPS)/src.sha256: $(REVB_BASE_FILES) $(REVB_PATCHES) eco/revision_b/revision_b.mk FORCE
	@mkdir -p $(REVB_STAMPS)
	@sha256sum $(REVB_BASE_FILES) $(REVB_PATCHES) eco/revision_b/revision_b.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revision-b-src: inputs changed"; fi

$(REVB_SRC)/design.stamp: $(REVB_STAMPS)/src.sha256
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)/tests $(REVB_SRC)/scripts
	cp -r design.json rtl tb model $(REVB_SRC)/
	cp -r scripts/reset_sim $(REVB_SRC)/scripts/
	cp -r tests/faults $(REVB_SRC)/tests/
	for patch_file in $(REVB_PATCHES); do \
		[ -s $$patch_file ] || continue; \
		patch -p1 --no-backup-if-mismatch -d $(REVB_SRC) < $$patch_file || exit 1; \
	done
	$(PYTHON) $(REVB_SRC)/model/gen_cases.py
	cp $< $@

REVB_RTL         := $(addprefix $(REVB_SRC)/,$(RTL_FILES))

# Revision B's testbench on the patched RTL, in the test command
.PHONY: revision-b-function

revision-b-function: $(REVB_SRC)/design.stamp
	signoff run signoff/das_chip_revision_b.toml --only lock,design,bench \
		-j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/revision_b_function

# ------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------

# The reference of revision B's equivalence check. Nothing of it is
# placed: the layout is release 1.2's.
.PHONY: revision-b-synth revision-b revision-b-gds

revision-b-synth: $(REVB_DIR)/1_synth.v

$(eval $(call stamp_rule,synth,$(REVB_SRC)/design.stamp flow/config.tcl flow/synth.tcl,$(SYNTH_SETTINGS),$(REVB_STAMPS)))

$(REVB_DIR)/1_synth.v: $(REVB_STAMPS)/synth.sha256
	$(call run_stage,1_synth,env BUILD_DIR=$(REVB_DIR) RTL_FILES="$(REVB_RTL)" $(YOSYS) -c flow/synth.tcl,$(REVB_DIR)/logs)

# ------------------------------------------------------------------
# Metal-only stage
# ------------------------------------------------------------------

REVB_STAGE_INPUTS := $(FLOW_COMMON) flow/backend_procs.tcl flow/lib/parasitics.tcl flow/lib/clock_spine.tcl \
                     eco/revision_b/metal_eco.tcl \
                     $(SDC_FILES) $(REVB_BASE)/6_final.odb

$(eval $(call stamp_rule,stage,$(REVB_STAGE_INPUTS),$(STAGE_SETTINGS),$(REVB_STAMPS)))

revision-b: $(REVB_DIR)/6_final.odb

$(REVB_DIR)/6_final.odb: $(REVB_STAMPS)/stage.sha256
	$(call run_stage,6_revision_b,env BUILD_DIR=$(REVB_DIR) REVB_BASE_DB=$(REVB_BASE)/6_final.odb \
		$(OPENROAD) -no_init -exit eco/revision_b/metal_eco.tcl,$(REVB_DIR)/logs)

$(REVB_DIR)/6_final.def $(REVB_DIR)/6_final.v: $(REVB_DIR)/6_final.odb ;

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

$(eval $(call stamp_rule,gds,scripts/fill.py flow/backend.mk $(REVB_DIR)/6_final.def $(LAYOUT_GDS),PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME),$(REVB_STAMPS)))

revision-b-gds: $(REVB_DIR)/6_final.gds

$(REVB_DIR)/6_final.gds: $(REVB_STAMPS)/gds.sha256 $(REVB_DIR)/klayout/das_chip.lyt
	$(call stream_gds,$(REVB_DIR))

# ------------------------------------------------------------------
# Sign-off and own checks
# ------------------------------------------------------------------

.PHONY: revision-b-signoff-run revision-b-checks revision-b-handoff

REVB_SIGNOFF     := $(SIGNOFF_OUT)/das_chip_revision_b
REVB_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
REVB_HANDOFF_RUN ?=

revision-b-signoff-run: $(REVB_DIR)/6_final.gds $(REVB_DIR)/1_synth.v
	signoff run signoff/das_chip_revision_b.toml -j $(REVB_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(REVB_SIGNOFF)

# The layout checks of the top run again on revision B's views, with
# its layout taken as built. The self-tests of the clock insertion and
# floorplan checks need a placed database, which revision B does not
# have: they run on release 1.2's in the same make signoff.
REVB_MAKE         = $(MAKE) --no-print-directory BUILD_DIR=$(REVB_DIR) SIGNOFF_RUN=$(REVB_SIGNOFF) \
                    VERIF_DIR=$(REVB_DIR)/verification SCAN_CHAINS=$(REVB_BASE)/scan_chains.txt \
                    $(foreach view,odb def v gds,-o $(REVB_DIR)/6_final.$(view))
REVB_OWN_CHECKS  := scan-sim scan-sim-selftest check-clock-insertion route-layers route-layers-selftest \
                    supply-em supply-em-selftest rail-em rail-em-selftest ir-report ir-report-selftest

revision-b-checks: $(REVB_DIR)/6_final.gds
	@status=0; \
	$(MAKE) revision-b-mask-diff revision-b-mask-diff-selftest || status=1; \
	$(REVB_SRC)/scripts/reset_sim/run_reset_sim.sh $(REVB_SRC) $(REVB_DIR)/verification/reset_sim || status=1; \
	$(REVB_SRC)/scripts/reset_sim/selftest_reset_sim.sh $(REVB_DIR)/verification/reset_sim_selftest || status=1; \
	CHECK_DB=$(REVB_DIR)/6_final.odb PLACED_REPORT=$(REPORT_DIR)/3_place_check_floorplan.rpt \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 \
		| tee $(REVB_DIR)/reports/6_final_check_floorplan.rpt || status=1; \
	$(REVB_MAKE) -k $(REVB_OWN_CHECKS) || status=1; \
	exit $$status

revision-b-handoff: $(REVB_DIR)/6_final.gds
	$(REVB_MAKE) handoff handoff-selftest HANDOFF_RUN=$(REVB_HANDOFF_RUN)

# Spare map of revision B's layout, with the cells in use
.PHONY: revision-b-spare-map

revision-b-spare-map: $(REVB_DIR)/6_final.odb
	$(REVB_MAKE) spare-map SPARE_MAP_RUN=$(or $(REVB_HANDOFF_RUN),unnamed)

# ------------------------------------------------------------------
# Masks
# ------------------------------------------------------------------

# Release 1.2's GDS and revision B's may differ only on the routing
# layers and cuts that the change renews
.PHONY: revision-b-mask-diff revision-b-mask-diff-selftest

REVB_MASKS       := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5
MASK_DIFF         = $(KLAYOUT_PY) scripts/mask_diff.py --top $(DESIGN) --map $(PLATFORM_DIR)/sg13g2.map

revision-b-mask-diff: $(REVB_DIR)/6_final.gds
	@mkdir -p $(REVB_DIR)/reports
	$(MASK_DIFF) --base $(REVB_BASE)/6_final.gds --revised $< --allowed $(REVB_MASKS) \
		--report $(REVB_DIR)/reports/mask_diff.rpt

# On two small layouts, one with an extra Activ box and a moved Metal2
# wire, the check must name Activ's layer and pass the Metal2 change
MASK_DIFF_BAD    := $(REVB_DIR)/selftest/mask_diff

revision-b-mask-diff-selftest: scripts/mask_diff.py
	@rm -rf $(MASK_DIFF_BAD)
	@mkdir -p $(MASK_DIFF_BAD)
	$(MASK_DIFF) --write-cases $(MASK_DIFF_BAD)
	@if $(MASK_DIFF) --base $(MASK_DIFF_BAD)/base.gds --revised $(MASK_DIFF_BAD)/revised.gds \
		--allowed Metal2 --report $(MASK_DIFF_BAD)/report.rpt > $(MASK_DIFF_BAD)/check.log 2>&1; then \
		echo "revision-b-mask-diff-selftest: FAIL, the added Activ box passed"; exit 1; \
	elif grep -q "^mask diff: FAIL, 1 layers changed outside the allowed set: layer1 1/0$$" $(MASK_DIFF_BAD)/check.log \
		&& grep -q "^  Metal2 .* changed$$" $(MASK_DIFF_BAD)/check.log; then \
		echo "revision-b-mask-diff-selftest: PASS, the added Activ box was caught"; \
	else \
		echo "revision-b-mask-diff-selftest: FAIL, the check failed for another reason"; \
		tail -n 5 $(MASK_DIFF_BAD)/check.log; exit 1; \
	fi
