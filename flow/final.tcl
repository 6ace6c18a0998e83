# ------------------------------------------------------------------
# final.tcl : extraction, final reports and hand-off views
# ------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/lib/common.tcl
source $flow_dir/backend_procs.tcl

source $flow_dir/lib/clock_spine.tcl
source $flow_dir/lib/parasitics.tcl

set ::clock_tree_built 1
load_stage $build_dir/5_3_eco.odb
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Clock spine
# ------------------------------------------------------------------

# The TopMetal1 trunk and spine become the net's routed wire, at their
# drawn width, now that no other net is routed. Detailed routing marks
# the clock pad nets special too, so the trunk is the one special clock
# net that carries special wiring.
set spine_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] && [$net getSigType] eq "CLOCK" && [llength [$net getSWires]] > 0} {
        lappend spine_nets $net
    }
}
if {[llength $spine_nets] != 1} {
    error "clock spine: [llength $spine_nets] special clock nets with special wiring, expected one"
}
set spine_rule [spine_rule clock_spine]
puts "clock spine: [draw_spine_wire [lindex $spine_nets 0] $spine_rule] loads on [[lindex $spine_nets 0] getName]"

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# ------------------------------------------------------------------
# Extraction and timing
# ------------------------------------------------------------------

read_corner_parasitics $build_dir/6_final

report_corner_slack  $reports_dir/6_final_timing.rpt
report_group_slack   $reports_dir/6_final_groups.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports_dir/6_final_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports_dir/6_final_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 > $reports_dir/6_final_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_final_drv.rpt
check_antennas -report_file $reports_dir/6_final_antennas.rpt
report_design_area
tee -quiet -file $reports_dir/6_final_cells.rpt {report_cell_usage}
