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

# ------------------------------------------------------------------
# SRAM read slack around the stage
# ------------------------------------------------------------------

.PHONY: sram-read

SRAM_READ_REPORTS := $(REPORT_DIR)/5_2_route_sram_read.rpt $(REPORT_DIR)/5_3_eco_sram_read.rpt

sram-read: $(SRAM_READ_REPORTS)
	@cat $(REPORT_DIR)/5_1_grt_sram_read.rpt $(SRAM_READ_REPORTS) | grep '^worst'

# The routed database with the stage's own extraction before repair,
# and the repaired one with the extraction after it
$(REPORT_DIR)/5_2_route_sram_read.rpt: $(BUILD_DIR)/5_3_eco.odb scripts/sram_read_slack.tcl flow/lib/sram_read.tcl
	CHECK_DB=$(BUILD_DIR)/5_2_route.odb SPEF_BASE=$(BUILD_DIR)/5_3_eco_before REPORT=$@ STAGE=route \
		$(OPENROAD) -no_init -exit scripts/sram_read_slack.tcl > $(LOG_DIR)/5_2_route_sram_read.log 2>&1

$(REPORT_DIR)/5_3_eco_sram_read.rpt: $(BUILD_DIR)/5_3_eco.odb scripts/sram_read_slack.tcl flow/lib/sram_read.tcl
	CHECK_DB=$(BUILD_DIR)/5_3_eco.odb SPEF_BASE=$(BUILD_DIR)/5_3_eco_after REPORT=$@ STAGE=eco \
		$(OPENROAD) -no_init -exit scripts/sram_read_slack.tcl > $(LOG_DIR)/5_3_eco_sram_read.log 2>&1
