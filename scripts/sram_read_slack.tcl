# ------------------------------------------------------------------
# sram_read_slack.tcl : SRAM read slack of a routed stage
# ------------------------------------------------------------------

# CHECK_DB is the routed database, SPEF_BASE the parasitics beside it
# (SPEF_BASE.slow.spef), REPORT the file to write and STAGE its label
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/config.tcl
source $flow_dir/lib/common.tcl
source $flow_dir/lib/sram_read.tcl

foreach name {CHECK_DB SPEF_BASE REPORT STAGE} {
    if {![info exists ::env($name)]} {
        error "sram read slack: $name is not set"
    }
}
set ::clock_tree_built 1
load_stage $::env(CHECK_DB)
set_propagated_clock [all_clocks]
foreach corner $analysis_corners {
    read_spef -corner $corner $::env(SPEF_BASE).$corner.spef
}
report_sram_read_slack $::env(REPORT) $::env(STAGE)
