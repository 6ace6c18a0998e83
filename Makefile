# ------------------------------------------------------------------
# Makefile : das_chip implementation flow and checks
# ------------------------------------------------------------------

SHELL            := /bin/bash
.SHELLFLAGS      := -o pipefail -c

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

DESIGN           := das_chip
# The layout repeats byte for byte at this thread count: two builds of
# one commit side by side wrote the same checkpoints from synthesis to
# the filled GDS (R38). No other count was tried, so a layout built at
# another one may differ from the released layer digests.
NUM_THREADS      ?= 8
PYTHON           ?= python3
YOSYS            ?= yosys
OPENROAD         ?= openroad
KLAYOUT_PY       ?= $(or $(PYTHON_EXE),python3)

BUILD_DIR        ?= build/$(DESIGN)
STAMP_DIR        := $(BUILD_DIR)/stamps
LOG_DIR          := $(BUILD_DIR)/logs
REPORT_DIR       := $(BUILD_DIR)/reports

# Sources come from design.json, the flow's constraints by name
RTL_FILES        ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC         ?= constraints/das_chip_flow.sdc
SDC_FILES        := $(FLOW_SDC) $(shell sed -n 's/^ *source \+\([^ ]*\).*/\1/p' $(FLOW_SDC) 2>/dev/null)

export NUM_THREADS BUILD_DIR FLOW_SDC RTL_FILES
export TMPDIR := /tmp

FLOW_COMMON      := flow/config.tcl flow/lib/common.tcl
SYNTH_SETTINGS   := FLOW_HOME=$(FLOW_HOME) RTL_FILES=$(RTL_FILES)
STAGE_SETTINGS   := FLOW_HOME=$(FLOW_HOME) FLOW_SDC=$(FLOW_SDC) NUM_THREADS=$(NUM_THREADS)

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

SYNTH_INPUTS     := flow/config.tcl flow/synth.tcl $(RTL_FILES)
FLOORPLAN_INPUTS := $(FLOW_COMMON) flow/floorplan.tcl $(SDC_FILES) $(BUILD_DIR)/1_synth.v
SCAN_INPUTS      := $(FLOW_COMMON) flow/scan.tcl $(SDC_FILES) $(BUILD_DIR)/2_1_floorplan.odb
PDN_INPUTS       := $(FLOW_COMMON) flow/pdn.tcl $(SDC_FILES) $(BUILD_DIR)/2_2_scan.odb
GP_INPUTS        := $(FLOW_COMMON) flow/lib/scan_chains.tcl flow/lib/ties.tcl flow/lib/capture.tcl flow/lib/spares.tcl flow/global_place.tcl \
                    $(SDC_FILES) $(BUILD_DIR)/2_3_pdn.odb
PLACE_INPUTS     := $(FLOW_COMMON) flow/place.tcl $(SDC_FILES) $(BUILD_DIR)/3_1_place_gp.odb

# ------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------

# A stage's stamp holds the digest of its inputs' contents and of its
# settings. It is rewritten only when that digest changes, so a stage
# reruns on a change of content and never on a date alone. A fourth
# argument puts the stamp in another folder.
define stamp_rule
$(or $(4),$(STAMP_DIR))/$(1).sha256: $(2) FORCE
	@mkdir -p $(or $(4),$(STAMP_DIR))
	@{ sha256sum $(2); echo "$(3)" | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp_rule,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS)))
$(eval $(call stamp_rule,floorplan,$(FLOORPLAN_INPUTS),$(STAGE_SETTINGS)))
$(eval $(call stamp_rule,scan,$(SCAN_INPUTS),$(STAGE_SETTINGS)))
$(eval $(call stamp_rule,pdn,$(PDN_INPUTS),$(STAGE_SETTINGS)))
$(eval $(call stamp_rule,global_place,$(GP_INPUTS),$(STAGE_SETTINGS)))
$(eval $(call stamp_rule,place,$(PLACE_INPUTS),$(STAGE_SETTINGS)))

# Each stage writes its log and its run time, in LOG_DIR or in the
# folder of its third argument, and fails with its tool
define run_stage
	@mkdir -p $(or $(3),$(LOG_DIR)) $(REPORT_DIR)
	@echo "$(1): running"
	@start=$$(date +%s); \
	$(2) > $(or $(3),$(LOG_DIR))/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(or $(3),$(LOG_DIR))/$(1).time; \
	tail -n 3 $(or $(3),$(LOG_DIR))/$(1).log; \
	if [ $$status -ne 0 ]; then echo "$(1): FAILED, see $(or $(3),$(LOG_DIR))/$(1).log"; fi; \
	exit $$status
endef

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

.PHONY: synth floorplan scan pdn global_place place picture picture-final

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_1_floorplan.odb
scan: $(BUILD_DIR)/2_2_scan.odb
pdn: $(BUILD_DIR)/2_3_pdn.odb
global_place: $(BUILD_DIR)/3_1_place_gp.odb
place: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth.sha256
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD_DIR)/2_1_floorplan.odb: $(STAMP_DIR)/floorplan.sha256
	$(call run_stage,2_1_floorplan,$(OPENROAD) -no_init -exit flow/floorplan.tcl)

$(BUILD_DIR)/2_2_scan.odb: $(STAMP_DIR)/scan.sha256
	$(call run_stage,2_2_scan,$(OPENROAD) -no_init -exit flow/scan.tcl)

$(BUILD_DIR)/2_3_pdn.odb: $(STAMP_DIR)/pdn.sha256
	$(call run_stage,2_3_pdn,$(OPENROAD) -no_init -exit flow/pdn.tcl)

$(BUILD_DIR)/3_1_place_gp.odb: $(STAMP_DIR)/global_place.sha256
	$(call run_stage,3_1_place_gp,$(OPENROAD) -no_init -exit flow/global_place.tcl)

$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/place.sha256
	$(call run_stage,3_place,$(OPENROAD) -no_init -exit flow/place.tcl)

# Placement picture from the stage's DEF
picture: $(REPORT_DIR)/3_place.png

$(REPORT_DIR)/3_place.png: $(BUILD_DIR)/3_place.odb flow/picture.py
	$(KLAYOUT_PY) flow/picture.py $(BUILD_DIR)/3_place.def $@ > $(LOG_DIR)/picture.log 2>&1

# Routed picture from the final DEF
picture-final: $(REPORT_DIR)/6_final.png

$(REPORT_DIR)/6_final.png: $(BUILD_DIR)/6_final.def flow/picture.py
	$(KLAYOUT_PY) flow/picture.py $(BUILD_DIR)/6_final.def $@ > $(LOG_DIR)/picture_final.log 2>&1

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-selftest check-floorplan-routed flow-ci ci

# The checks read the placed design, or with CHECK_STAGE=3_1_place_gp
# the globally placed one
CHECK_STAGE      ?= 3_place
CHECK_DB         := $(BUILD_DIR)/$(CHECK_STAGE).odb
SELFTEST_DIR     := $(BUILD_DIR)/selftest

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
		2>&1 | tee $(REPORT_DIR)/$(CHECK_STAGE)_check_floorplan.rpt

# The check must fail on a placement with one SRAM rotated, on one
# whose die is cut to the earlier 2,966 um outline, on one with a
# far-bank capture register moved 300 um from its SRAM pins, and on one
# without the south channel's spare cells
define floorplan_bad_case
	@CHECK_DB=$(CHECK_DB) BAD_DB=$(SELFTEST_DIR)/$(1).odb \
		$(OPENROAD) -no_init -exit scripts/$(2).tcl > $(SELFTEST_DIR)/$(1).log 2>&1
	@if CHECK_DB=$(SELFTEST_DIR)/$(1).odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
		> $(SELFTEST_DIR)/$(1).check.log 2>&1; then \
		echo "check-floorplan-selftest: FAIL, $(1) passed"; exit 1; \
	elif grep -q "$(3)" $(SELFTEST_DIR)/$(1).check.log; then \
		echo "check-floorplan-selftest: PASS, $(1) was caught"; \
	else \
		echo "check-floorplan-selftest: FAIL, $(1) failed for another reason"; \
		tail -n 20 $(SELFTEST_DIR)/$(1).check.log; exit 1; \
	fi
endef

check-floorplan-selftest: $(CHECK_DB)
	@mkdir -p $(SELFTEST_DIR)
	$(call floorplan_bad_case,rotated_macro,rotate_macro,orientation)
	$(call floorplan_bad_case,small_die,shrink_die,outside the window)
	$(call floorplan_bad_case,far_capture,move_capture_register,from its SRAM pin)
	$(call floorplan_bad_case,no_spares,remove_spares,and no spare cell)

# The routed design against the same targets, with its utilisation held
# to the target within one point beside the placed figure
check-floorplan-routed: $(BUILD_DIR)/6_final.odb $(REPORT_DIR)/3_place_check_floorplan.rpt
	CHECK_DB=$(BUILD_DIR)/6_final.odb PLACED_REPORT=$(REPORT_DIR)/3_place_check_floorplan.rpt \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
		2>&1 | tee $(REPORT_DIR)/6_final_check_floorplan.rpt

$(REPORT_DIR)/3_place_check_floorplan.rpt: $(BUILD_DIR)/3_place.odb scripts/check_floorplan.tcl
	$(MAKE) check-floorplan CHECK_STAGE=3_place

# CI's flow stops after global placement and scan stitching, which
# keeps it near 20 minutes. Repair and detailed placement run with
# 'make place'.
flow-ci:
	$(MAKE) check-floorplan check-floorplan-selftest CHECK_STAGE=3_1_place_gp
	$(MAKE) check-shift-heads check-shift-heads-selftest SHIFT_STAGE=3_1_place_gp

# ------------------------------------------------------------------
# Model, bench and sign-off
# ------------------------------------------------------------------

.PHONY: cases check-model signoff-function signoff-early signoff-run signoff test

SIGNOFF_CONFIG   := signoff/das_chip.toml
SIGNOFF_JOBS     ?= 6
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS    ?=
SIGNOFF_OUT      := build/signoff

# Bench cases are generated by the model and committed
cases:
	$(PYTHON) model/gen_cases.py

check-model:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/gen_cases.py --check

# Each sign-off run empties its own folder, so every run has its own
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults \
		-j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

signoff-early: $(BUILD_DIR)/3_1_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_1_place_gp.odb \
		-j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

# Whole sign-off: the command on the routed and filled layout, then the
# project's own checks, each of which runs even when another fails
signoff-run: gds layer-digest
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/das_chip

# The sign-off power of each instance, split by unit and cell kind
.PHONY: power-split power-split-selftest

POWER_SPLIT_RUN  ?= $(SIGNOFF_OUT)/das_chip

power-split:
	@mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/power_split.py --power $(POWER_SPLIT_RUN)/power/instances.tsv \
		--netlist $(BUILD_DIR)/6_final.v --out $(REPORT_DIR)/power_split.rst

power-split-selftest:
	$(PYTHON) scripts/power_split.py --selftest

OWN_CHECKS       := scan-sim scan-sim-selftest reset-sim reset-sim-selftest \
                    check-clock-insertion check-clock-insertion-selftest \
                    check-shift-heads check-shift-heads-selftest \
                    check-floorplan-routed route-layers route-layers-selftest \
                    supply-em supply-em-selftest rail-em rail-em-selftest ir-report ir-report-selftest \
                    layer-digest-selftest power-split power-split-selftest

# The command on the routed and filled layout, then the own checks and
# the hand-off views, each of which runs even when the command finds an
# item open; the target fails if any of them failed. The layer digests
# are made before the run, whose rebuilt item compares them with the
# committed ones.
signoff: gds layer-digest
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/das_chip \
		> $(SIGNOFF_OUT)/das_chip.log 2>&1 || status=1; \
	tail -n 1 $(SIGNOFF_OUT)/das_chip.log; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	$(MAKE) handoff handoff-selftest || status=1; \
	exit $$status

# Everything that runs without a layout
test: check-model signoff-function reset-sim reset-sim-selftest defect-bench defect-bench-selftest \
      layer-digest-selftest power-split-selftest \
      formal-pair-last formal-pair-last-selftest

# The test command that CI runs
ci: test flow-ci signoff-early

include tests/verification.mk
include tests/formal/formal.mk
-include flow/backend.mk
include flow/eco.mk
include scripts/supply_em.mk
include scripts/ir_report.mk
include scripts/route_layers.mk
include scripts/spare_map.mk

# The hand-off folder takes the IR and supply EM reports
HANDOFF_REPORTS  := $(IR_EM_REPORTS)
include scripts/handoff.mk

include scripts/layer_digest.mk

.PHONY: FORCE
FORCE:
