{
  "top": "das_chip",
  "files": [
    "build/das_chip_revision_b/src/rtl/das_sync.v",
    "build/das_chip_revision_b/src/rtl/das_reset_sync.v",
    "build/das_chip_revision_b/src/rtl/das_clock_gate.v",
    "build/das_chip_revision_b/src/rtl/das_sram_512x64.v",
    "build/das_chip_revision_b/src/rtl/das_capture.v",
    "build/das_chip_revision_b/src/rtl/das_ddc.v",
    "build/das_chip_revision_b/src/rtl/das_cdc_fifo.v",
    "build/das_chip_revision_b/src/rtl/das_scheduler.v",
    "build/das_chip_revision_b/src/rtl/das_cordic_stage.v",
    "build/das_chip_revision_b/src/rtl/das_engine.v",
    "build/das_chip_revision_b/src/rtl/das_formatter.v",
    "build/das_chip_revision_b/src/rtl/das_spi.v",
    "build/das_chip_revision_b/src/rtl/das_regs.v",
    "build/das_chip_revision_b/src/rtl/das_core.v",
    "build/das_chip_revision_b/src/rtl/das_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "adc_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "das_chip_tb",
    "files": [
      "build/das_chip_revision_b/src/tb/das_bus_monitor.sv",
      "build/das_chip_revision_b/src/tb/das_gate_monitor.sv",
      "build/das_chip_revision_b/src/tb/das_chip_tb.sv"
    ],
    "inc": [],
    "defines": {
      "DAS_CASE_ROOT": "\"build/das_chip_revision_b/src/tests/cases\""
    },
    "data": [
      "build/das_chip_revision_b/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=min_range",
      "+test=bank_513",
      "+test=host_mem",
      "+test=reset_pin",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=bin_change",
      "+test=nco_apply",
      "+test=spi_frames",
      "+test=loop_gains",
      "+test=chip_id,gate_width_above_period,gate_width_at_period,gate_width_below_period,gate_width_zero,gate_width_period_shortened,gate_width_maximum,gate_width_after_adc_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/das_chip_revision_b/src/model/das_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/das_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_updates_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
