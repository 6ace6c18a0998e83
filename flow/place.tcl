# ------------------------------------------------------------------
# place.tcl : design and timing repair, detailed placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/lib/common.tcl

load_stage $build_dir/3_1_place_gp.odb

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $grt_adjustment
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Slew, load and fanout limits hold in every mode, but repair_design
# leaves nets under case analysis alone, and scan_en reaches every scan
# flop. The scan enable is released while it runs (test_mode carries
# no case analysis in the flow). A second pass mends
# the slews on the long nets that the first pass's fanout buffering
# leaves behind.
set test_inputs [get_ports scan_en]
unset_case_analysis $test_inputs
estimate_parasitics -placement
set start [clock seconds]
repair_design -match_cell_footprint
repair_design -match_cell_footprint
puts "design repair: [expr {[clock seconds] - $start}] s"
set_case_analysis 0 $test_inputs
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# Setup repair works on legal locations, as legalising after it would
# undo part of its gain
detailed_placement
estimate_parasitics -placement
set start [clock seconds]
repair_timing -setup -setup_margin $place_setup_margin -repair_tns $place_repair_tns \
    -match_cell_footprint
puts "timing repair: [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------

# No optimize_mirroring: it takes its candidates in the order of a
# table keyed by object address, so nets of equal length are visited
# in an order that changes from run to run, and two runs of the same
# input mirrored 21,080 and 21,081 cells (R34, R36). Its gain was 1.7%
# of the placed wire length; a layout that make repeats is worth more.
detailed_placement
check_placement -verbose
check_macros

global_connect
check_supplies $reports_dir/3_place_supplies.rpt

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
check_constraints $reports_dir/3_place_check_setup.rpt

set report [open $reports_dir/3_place_timing.rpt w]
foreach corner $analysis_corners {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach delay {max min} {
        lappend figures [expr {1e9 * [sta::worst_slack_scene $scene $delay]}]
        lappend figures [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $delay]}]
    }
    puts $report [format "%-5s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f" $corner {*}$figures]
}
puts $report ""
foreach corner $analysis_corners {
    report_group_slack $corner max $report
}
foreach corner $analysis_corners {
    report_group_slack $corner min $report
}
close $report
report_checks -path_delay max -scenes slow -format end > $reports_dir/3_place_groups_slow.rpt
report_checks -path_delay min -scenes fast -format end > $reports_dir/3_place_groups_fast.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports_dir/3_place_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports_dir/3_place_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/3_place_drv.rpt
report_design_area
tee -quiet -file $reports_dir/3_place_cells.rpt {report_cell_usage}

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def
