# ------------------------------------------------------------------
# backend.mk : clock tree, routing, final views and GDS
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

KLAYOUT          ?= klayout
PLATFORM_DIR     := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_KLAYOUT      := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SRAM_MASTER      := RM_IHPSG13_1P_512x64_c2_bm_bist
SEAL_MARGIN      := $(shell sed -n 's/^set io_sealring *\([0-9.]*\).*/\1/p' flow/config.tcl)

# The seal ring follows the die of the streamed DEF in folder $(1)
die_size          = $(shell awk '/^UNITS DISTANCE/ {unit = $$4} /^DIEAREA/ {print $$7 / unit; exit}' $(1)/6_final.def)

LAYOUT_LEFS      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                    $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                    $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
LAYOUT_GDS       := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                    $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(PLATFORM_DIR)/gds/$(SRAM_MASTER).gds

# The SRAM layout holds empty bit-cell placeholders
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

BACKEND_PROCS    := flow/backend_procs.tcl
CTS_INPUTS       := $(FLOW_COMMON) $(BACKEND_PROCS) flow/lib/clock_spine.tcl flow/clock_trunk.tcl flow/cts.tcl flow/shift_hold.tcl \
                    $(SDC_FILES) constraints/das_chip_shift.sdc $(BUILD_DIR)/3_place.odb
GRT_INPUTS       := $(FLOW_COMMON) $(BACKEND_PROCS) flow/lib/sram_read.tcl flow/global_route.tcl $(SDC_FILES) $(BUILD_DIR)/4_cts.odb
ROUTE_INPUTS     := $(FLOW_COMMON) flow/detail_route.tcl $(SDC_FILES) $(BUILD_DIR)/5_1_grt.odb
FINAL_INPUTS     := $(FLOW_COMMON) $(BACKEND_PROCS) flow/lib/clock_spine.tcl flow/lib/parasitics.tcl flow/final.tcl $(SDC_FILES) $(BUILD_DIR)/5_3_eco.odb
GDS_INPUTS       := scripts/fill.py flow/backend.mk $(BUILD_DIR)/6_final.def $(LAYOUT_GDS)

$(eval $(call stamp_rule,cts,$(CTS_INPUTS),$(STAGE_SETTINGS)))
$(eval $(call stamp_rule,grt,$(GRT_INPUTS),$(STAGE_SETTINGS)))
$(eval $(call stamp_rule,route,$(ROUTE_INPUTS),$(STAGE_SETTINGS)))
$(eval $(call stamp_rule,final,$(FINAL_INPUTS),$(STAGE_SETTINGS)))
$(eval $(call stamp_rule,gds,$(GDS_INPUTS),PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)))

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

.PHONY: cts grt route final gds

cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_2_route.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sha256
	$(call run_stage,4_1_cts,$(OPENROAD) -no_init -exit flow/cts.tcl)
	$(call run_stage,4_2_shift_hold,$(OPENROAD) -no_init -exit flow/shift_hold.tcl)

$(BUILD_DIR)/5_1_grt.odb: $(STAMP_DIR)/grt.sha256
	$(call run_stage,5_1_grt,$(OPENROAD) -no_init -exit flow/global_route.tcl)

$(BUILD_DIR)/5_2_route.odb: $(STAMP_DIR)/route.sha256
	$(call run_stage,5_2_route,$(OPENROAD) -no_init -exit flow/detail_route.tcl)

$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/final.sha256
	$(call run_stage,6_final,$(OPENROAD) -no_init -exit flow/final.tcl)

$(BUILD_DIR)/6_final.def: $(BUILD_DIR)/6_final.odb ;

# ------------------------------------------------------------------
# GDS: stream, seal ring, fill
# ------------------------------------------------------------------

# The layer technology lists its LEFs relative to the DEF's folder, or
# the streamed signal vias go missing with only a warning
%/klayout/das_chip.lyt: $(PLATFORM_DIR)/sg13g2.lyt flow/backend.mk
	@mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/sg13g2.lyt --output $@ \
		--lef-files $(LAYOUT_LEFS) --reference-dir $* \
		--map-files $(PLATFORM_DIR)/sg13g2.map

# Stream, seal ring and fill of the final DEF in folder $(1)
define stream_gds
	$(call run_stage,6_1_stream,$(KLAYOUT) -zz -rd design_name=$(DESIGN) \
		-rd in_def=$(1)/6_final.def -rd in_files="$(LAYOUT_GDS)" -rd seal_file= \
		-rd out_file=$(1)/6_1_stream.gds -rd tech_file=$(1)/klayout/das_chip.lyt \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py,$(1)/logs)
	$(call run_stage,6_2_seal,env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) \
		$(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
		-rd width=$(call die_size,$(1)) -rd height=$(call die_size,$(1)) \
		-rd input=$(1)/6_1_stream.gds -rd output=$(1)/6_2_seal.gds,$(1)/logs)
	$(call run_stage,6_3_fill,$(KLAYOUT_PY) scripts/fill.py \
		$(1)/6_2_seal.gds $(1)/6_final.gds $(DESIGN) $(SEAL_MARGIN),$(1)/logs)
endef

$(BUILD_DIR)/6_final.gds: $(STAMP_DIR)/gds.sha256 $(BUILD_DIR)/klayout/das_chip.lyt
	$(call stream_gds,$(BUILD_DIR))

# Density by the kit's own deck on the filled GDS
.PHONY: density
density: $(BUILD_DIR)/6_final.gds
	$(call run_stage,6_density,$(KLAYOUT_PY) $(KIT_KLAYOUT)/tech/drc/run_drc.py \
		--path=$(abspath $<) --topcell=$(DESIGN) --density_only --density_thr=4 \
		--run_dir=$(abspath $(BUILD_DIR)/density))

# ------------------------------------------------------------------
# Clock insertion check
# ------------------------------------------------------------------

.PHONY: check-clock-insertion check-clock-insertion-selftest

# The routed design by default; CLOCK_STAGE=4_cts measures the tree alone
CLOCK_STAGE      ?= 6_final

check-clock-insertion: $(BUILD_DIR)/$(CLOCK_STAGE).odb
	CHECK_DB=$(BUILD_DIR)/$(CLOCK_STAGE).odb $(OPENROAD) -no_init -exit scripts/clock_insertion.tcl \
		2>&1 | tee $(REPORT_DIR)/$(CLOCK_STAGE)_clock_insertion.rpt

# The placed database has no tree yet, so the check must fail on it
check-clock-insertion-selftest: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(BUILD_DIR)/selftest
	@if CHECK_DB=$(BUILD_DIR)/3_place.odb $(OPENROAD) -no_init -exit scripts/clock_insertion.tcl \
		> $(BUILD_DIR)/selftest/clock_insertion.log 2>&1; then \
		echo "check-clock-insertion-selftest: FAIL, the placed design passed"; exit 1; \
	elif grep -q "clock insertion: insertion" $(BUILD_DIR)/selftest/clock_insertion.log; then \
		echo "check-clock-insertion-selftest: PASS, the missing tree was caught"; \
	else \
		echo "check-clock-insertion-selftest: FAIL, the check failed for another reason"; \
		tail -n 20 $(BUILD_DIR)/selftest/clock_insertion.log; exit 1; \
	fi

# ------------------------------------------------------------------
# Shift-mode chain heads
# ------------------------------------------------------------------

.PHONY: check-shift-heads check-shift-heads-selftest

# The routed design by default, each corner in a session of its own
SHIFT_STAGE      ?= 6_final
SHIFT_HEADS      := CHECK_DB=$(BUILD_DIR)/$(SHIFT_STAGE).odb SCAN_CHAINS=$(BUILD_DIR)/scan_chains.txt

check-shift-heads: $(BUILD_DIR)/$(SHIFT_STAGE).odb
	@mkdir -p $(REPORT_DIR)
	@status=0; \
	for corner in slow fast; do \
		$(SHIFT_HEADS) CHECK_CORNER=$$corner $(OPENROAD) -no_init -exit scripts/shift_heads.tcl \
			> $(REPORT_DIR)/$(SHIFT_STAGE)_shift_heads_$$corner.log 2>&1 || status=1; \
		grep -v "^\[INFO" $(REPORT_DIR)/$(SHIFT_STAGE)_shift_heads_$$corner.log | grep -A40 "^shift heads: corner" \
			| tee $(REPORT_DIR)/$(SHIFT_STAGE)_shift_heads_$$corner.rpt; \
		grep -q "^shift heads: PASS" $(REPORT_DIR)/$(SHIFT_STAGE)_shift_heads_$$corner.rpt || status=1; \
	done; \
	exit $$status

# Without the clk_core reference on the scan-in pins, the heads on
# clk_core lose their hold check, and the check must say so
check-shift-heads-selftest: $(BUILD_DIR)/$(SHIFT_STAGE).odb
	@mkdir -p $(BUILD_DIR)/selftest
	@grep -v "set_input_delay  *-clock clk_core .*-add_delay" constraints/das_chip_shift.sdc \
		> $(BUILD_DIR)/selftest/shift_no_core_reference.sdc
	@if cmp -s constraints/das_chip_shift.sdc $(BUILD_DIR)/selftest/shift_no_core_reference.sdc; then \
		echo "check-shift-heads-selftest: FAIL, no clk_core reference found to remove"; exit 1; \
	fi
	@if $(SHIFT_HEADS) CHECK_CORNER=fast SHIFT_SDC=$(BUILD_DIR)/selftest/shift_no_core_reference.sdc \
		$(OPENROAD) -no_init -exit scripts/shift_heads.tcl > $(BUILD_DIR)/selftest/shift_heads.log 2>&1; then \
		echo "check-shift-heads-selftest: FAIL, the heads passed without their hold check"; exit 1; \
	elif grep -q "not timed for hold" $(BUILD_DIR)/selftest/shift_heads.log; then \
		echo "check-shift-heads-selftest: PASS, $$(grep -c 'not timed for hold' $(BUILD_DIR)/selftest/shift_heads.log) unchecked heads were caught"; \
	else \
		echo "check-shift-heads-selftest: FAIL, the check failed for another reason"; \
		tail -n 20 $(BUILD_DIR)/selftest/shift_heads.log; exit 1; \
	fi
