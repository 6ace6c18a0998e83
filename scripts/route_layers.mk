# ------------------------------------------------------------------
# route_layers.mk : signal routing layer check and self-test
# ------------------------------------------------------------------

.PHONY: route-layers route-layers-selftest

ROUTE_LAYERS_DEF  ?= $(BUILD_DIR)/6_final.def
ROUTE_LAYERS_LEF  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Signals stay on Metal1 to Metal5, and only the clock trunk, drawn with
# the clock_spine rule, reaches TopMetal1
ROUTE_LAYERS_CHECK = $(PYTHON) scripts/route_layers.py --lef $(ROUTE_LAYERS_LEF) \
                     --top-layer Metal5 --trunk-layer TopMetal1 --trunk-rule clock_spine

route-layers: $(ROUTE_LAYERS_DEF)
	@mkdir -p $(REPORT_DIR)
	$(ROUTE_LAYERS_CHECK) --def $< --report $(REPORT_DIR)/route_layers.rpt

# The check must fail on the final DEF with one TopMetal2 segment added
# to the first routed signal net
ROUTE_LAYERS_BAD  := $(SELFTEST_DIR)/route_layers

route-layers-selftest: $(ROUTE_LAYERS_DEF)
	@rm -rf $(ROUTE_LAYERS_BAD)
	@mkdir -p $(ROUTE_LAYERS_BAD)
	awk '/^NETS / { nets = 1 } nets && !done && /\+ ROUTED Metal/ { sub(/\+ ROUTED /, "+ ROUTED TopMetal2 ( 0 0 ) ( 1000 * ) NEW "); done = 1 } { print }' \
		$< > $(ROUTE_LAYERS_BAD)/bad.def
	@if $(ROUTE_LAYERS_CHECK) --def $(ROUTE_LAYERS_BAD)/bad.def --report $(ROUTE_LAYERS_BAD)/report.rpt \
		> $(ROUTE_LAYERS_BAD)/check.log 2>&1; then \
		echo "route-layers-selftest: FAIL, the TopMetal2 segment passed"; exit 1; \
	elif grep -q "route layers: FAIL, 1 nets above their layer" $(ROUTE_LAYERS_BAD)/check.log; then \
		echo "route-layers-selftest: PASS, the TopMetal2 segment was caught"; \
	else \
		echo "route-layers-selftest: FAIL, the check failed for another reason"; \
		tail -n 5 $(ROUTE_LAYERS_BAD)/check.log; exit 1; \
	fi
