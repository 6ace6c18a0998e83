# ------------------------------------------------------------------
# eco.mk : post-route repair between routing and final views
# ------------------------------------------------------------------

ECO_INPUTS       := $(FLOW_COMMON) flow/backend_procs.tcl flow/lib/clock_spine.tcl flow/lib/parasitics.tcl \
                    flow/eco.tcl $(SDC_FILES) constraints/das_chip_shift.sdc $(BUILD_DIR)/5_2_route.odb

$(eval $(call stamp_rule,eco,$(ECO_INPUTS),$(STAGE_SETTINGS)))

.PHONY: eco

eco: $(BUILD_DIR)/5_3_eco.odb

# The stage runs its measure and shift sessions itself, each with a log
# of its own beside the stage's
$(BUILD_DIR)/5_3_eco.odb: $(STAMP_DIR)/eco.sha256
	$(call run_stage,5_3_eco,$(OPENROAD) -no_init -exit flow/eco.tcl)

$(BUILD_DIR)/5_3_eco.def $(BUILD_DIR)/5_3_eco.v: $(BUILD_DIR)/5_3_eco.odb ;
