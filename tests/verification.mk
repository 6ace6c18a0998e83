# ------------------------------------------------------------------
# verification.mk : reset, scan shift and defect simulations
# ------------------------------------------------------------------

BUILD_DIR        ?= build/das_chip
VERIF_DIR        ?= build/verification
SCAN_NETLIST     ?= $(BUILD_DIR)/6_final.v
SCAN_CHAINS      ?= $(BUILD_DIR)/scan_chains.txt
SCAN_SIM_JOBS    ?= 3

export SCAN_SIM_JOBS

.PHONY: reset-sim reset-sim-selftest scan-sim scan-sim-selftest defect-bench defect-bench-selftest

# ------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------

reset-sim:
	scripts/reset_sim/run_reset_sim.sh . $(VERIF_DIR)/reset_sim

# Must fail on the RTL copy with the bus clock phase flop unreset
reset-sim-selftest:
	scripts/reset_sim/selftest_reset_sim.sh $(VERIF_DIR)/reset_sim_selftest

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

# SCAN_NETLIST may also name a database, such as $(BUILD_DIR)/3_place.odb
scan-sim:
	scripts/scan_sim/run_scan_sim.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(VERIF_DIR)/scan_sim

# Must fail on the netlist copy with one chain cut
scan-sim-selftest:
	scripts/scan_sim/selftest_scan_sim.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(VERIF_DIR)/scan_sim_selftest

# ------------------------------------------------------------------
# Revision C defects
# ------------------------------------------------------------------

defect-bench:
	scripts/defect_bench/run_defect_bench.sh . $(VERIF_DIR)/defect_bench

# Each test must fail on the RTL copy with its fault restored
defect-bench-selftest:
	scripts/defect_bench/selftest_defect_bench.sh $(VERIF_DIR)/defect_bench_selftest
