# ------------------------------------------------------------------
# handoff.mk : hand-off views of the routed and filled chip
# ------------------------------------------------------------------

.PHONY: handoff handoff-selftest

HANDOFF_DIR      ?= $(BUILD_DIR)/handoff
HANDOFF_DB       := $(BUILD_DIR)/6_final.odb
HANDOFF_CORNERS  := slow typ fast
HANDOFF_MODES    := func capture shift

# Further reports, such as the IR drop and electromigration reports, are
# copied into reports/ of the folder. Each is a prerequisite, read where
# this file is included, so the list must be set before the include.
HANDOFF_REPORTS  ?=

# Name of the sign-off run that the manifest records, such as R28
HANDOFF_RUN      ?=

HANDOFF_VIEWS    := $(HANDOFF_DIR)/das_chip.gds $(HANDOFF_DIR)/das_chip.lef \
                    $(HANDOFF_DIR)/das_chip.v $(HANDOFF_DIR)/das_chip.lvs.v \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/das_chip_$(corner).lib) \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/das_chip.$(corner).spef) \
                    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/das_chip_$(mode).sdc)

HANDOFF_CHECK     = $(PYTHON) scripts/handoff_manifest.py --def $(BUILD_DIR)/6_final.def --source $(HANDOFF_DB)

# ------------------------------------------------------------------
# Copies of the final stage's files
# ------------------------------------------------------------------

# The final stage's nominal extraction is the typical corner's
HANDOFF_SPEF_slow := $(BUILD_DIR)/6_final.slow.spef
HANDOFF_SPEF_typ  := $(BUILD_DIR)/6_final.spef
HANDOFF_SPEF_fast := $(BUILD_DIR)/6_final.fast.spef

$(HANDOFF_DIR)/das_chip.gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(@D)
	@test -s $< || { echo "handoff: $< is empty"; exit 1; }
	cp $< $@.part
	@mv $@.part $@

$(HANDOFF_DIR)/das_chip.%.spef: $(HANDOFF_DB)
	@mkdir -p $(@D)
	@test -s $(HANDOFF_SPEF_$*) || { echo "handoff: $(HANDOFF_SPEF_$*) is missing or empty"; exit 1; }
	cp $(HANDOFF_SPEF_$*) $@.part
	@mv $@.part $@

# ------------------------------------------------------------------
# Abstract, netlists, constraints and timing models
# ------------------------------------------------------------------

$(HANDOFF_DIR)/das_chip.lef $(HANDOFF_DIR)/das_chip.v $(HANDOFF_DIR)/das_chip.lvs.v &: \
		$(HANDOFF_DB) scripts/handoff_views.tcl $(FLOW_COMMON)
	$(call run_stage,handoff_views,HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) -no_init -exit scripts/handoff_views.tcl)

$(HANDOFF_DIR)/das_chip_%.sdc: $(HANDOFF_DB) scripts/handoff_timing.tcl $(FLOW_COMMON) \
		constraints/das_chip_%.sdc constraints/das_chip_common.tcl
	$(call run_stage,handoff_sdc_$*,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$* \
		$(OPENROAD) -no_init -exit scripts/handoff_timing.tcl)

# Each corner's model is made from the hand-off func constraints and
# that corner's hand-off parasitics
$(HANDOFF_DIR)/das_chip_%.lib: $(HANDOFF_DIR)/das_chip_func.sdc $(HANDOFF_DIR)/das_chip.%.spef \
		$(HANDOFF_DB) scripts/handoff_timing.tcl $(FLOW_COMMON)
	$(call run_stage,handoff_model_$*,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* \
		$(OPENROAD) -no_init -exit scripts/handoff_timing.tcl)

# ------------------------------------------------------------------
# Checks and manifest
# ------------------------------------------------------------------

# The checks and the manifest run on every call, so the copied reports
# always follow the list
handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS) $(BUILD_DIR)/6_final.def
	@rm -rf $(HANDOFF_DIR)/reports
	$(if $(HANDOFF_REPORTS),@mkdir -p $(HANDOFF_DIR)/reports && cp $(HANDOFF_REPORTS) $(HANDOFF_DIR)/reports/)
	$(call run_stage,handoff_manifest,$(HANDOFF_CHECK) --dir $(HANDOFF_DIR) $(addprefix --report ,$(HANDOFF_REPORTS)) \
		$(if $(HANDOFF_RUN),--run $(HANDOFF_RUN)))

# The checks must fail on copies of the folder with one LEF pin left
# out, with the slow model and parasitics given as the fast ones, and
# with the timing netlist emptied beside a stray file. The copies link
# to the views, so each damaged file is unlinked before it is written.
HANDOFF_BAD      := $(SELFTEST_DIR)/handoff

define handoff_selftest_case
	@if $(HANDOFF_CHECK) --dir $(HANDOFF_BAD)/$(1) > $(HANDOFF_BAD)/$(1).log 2>&1; then \
		echo "handoff-selftest: FAIL, $(2) passed"; exit 1; \
	elif grep -qF "$(3)" $(HANDOFF_BAD)/$(1).log && grep -qF "$(4)" $(HANDOFF_BAD)/$(1).log; then \
		echo "handoff-selftest: PASS, $(2) was caught"; \
	else \
		echo "handoff-selftest: FAIL, the check failed for another reason on $(2)"; \
		tail -n 5 $(HANDOFF_BAD)/$(1).log; exit 1; \
	fi
endef

handoff-selftest: $(HANDOFF_VIEWS) $(BUILD_DIR)/6_final.def scripts/handoff_manifest.py
	@rm -rf $(HANDOFF_BAD)
	@for case in pin corner empty; do \
		mkdir -p $(HANDOFF_BAD)/$$case && ln -s $(abspath $(HANDOFF_VIEWS)) $(HANDOFF_BAD)/$$case/; \
	done
	@rm $(HANDOFF_BAD)/pin/das_chip.lef
	awk '/^  PIN adc0_d\[0\]$$/ { skip = 1 } !skip { print } /^  END adc0_d\[0\]$$/ { skip = 0 }' \
		$(HANDOFF_DIR)/das_chip.lef > $(HANDOFF_BAD)/pin/das_chip.lef
	ln -sfn $(abspath $(HANDOFF_DIR))/das_chip_slow.lib $(HANDOFF_BAD)/corner/das_chip_fast.lib
	ln -sfn $(abspath $(HANDOFF_DIR))/das_chip.slow.spef $(HANDOFF_BAD)/corner/das_chip.fast.spef
	@rm $(HANDOFF_BAD)/empty/das_chip.v
	touch $(HANDOFF_BAD)/empty/das_chip.v $(HANDOFF_BAD)/empty/das_chip.v.part
	$(call handoff_selftest_case,pin,the missing pin,das_chip.lef has no pin for 1 ports (adc0_d[0]))
	$(call handoff_selftest_case,corner,the slow model as the fast one,das_chip_fast.lib clock to output,das_chip.fast.spef capacitance unit)
	$(call handoff_selftest_case,empty,the empty netlist,das_chip.v is empty,das_chip.v.part is no hand-off view)
