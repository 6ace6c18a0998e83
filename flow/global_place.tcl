# ------------------------------------------------------------------
# global_place.tcl : global placement, tie cells and scan stitching
# ------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/scan_chains.tcl
source $flow_dir/lib/ties.tcl
source $flow_dir/lib/capture.tcl
source $flow_dir/lib/spares.tcl

load_stage $build_dir/2_3_pdn.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $grt_adjustment
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites

# ------------------------------------------------------------------
# Formatter seeds
# ------------------------------------------------------------------

# Each formatter's registers, or those named, are set in a block in its
# strip beside the output pads and held there through global placement, so that its
# gates gather round them. Left free, the placer strung formatter 0's
# FIFO read mux across two macro rows, where its nets could cross the
# SRAMs only on Metal5 and no repeater could stand. The placer's
# regions could not serve, because it counts every macro of the die
# against a region's area. Every other row, and half a register's width
# beside each register, is left for the gates. The registers are
# released after placement.
proc seed_block {unit patterns x_min y_min width height} {
    global dbu core
    set block [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match "u_core.$unit.$pattern" [$inst getName]]} {
                lappend members $inst
                break
            }
        }
    }
    if {[llength $members] == 0} {
        error "formatter seed: no instance of $unit"
    }
    set members  [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
    set row      [[lindex [$block getRows] 0] getSite]
    set pitch_x  [$row getWidth]
    set pitch_y  [$row getHeight]
    set widths   [lsort -integer [lmap inst $members {[$inst getMaster] getWidth}]]
    set slot     [expr {3 * [lindex $widths [expr {[llength $widths] / 2}]] / 2 + 2 * $pitch_x}]
    set columns  [expr {max(1, int($width * $dbu) / $slot)}]
    set rows     [expr {int(ceil([llength $members] / double($columns)))}]
    if {2 * $rows * $pitch_y > $height * $dbu} {
        error "formatter seed: $unit needs [expr {2 * $rows}] rows, the block has [expr {int($height * $dbu / $pitch_y)}]"
    }
    set x0 [expr {[$core xMin] + ((int($x_min * $dbu) - [$core xMin]) / $pitch_x) * $pitch_x}]
    set y0 [expr {[$core yMin] + ((int($y_min * $dbu) - [$core yMin]) / $pitch_y) * $pitch_y}]
    set index 0
    foreach inst $members {
        set column [expr {$index % $columns}]
        set row_index [expr {$index / $columns}]
        $inst setLocation [expr {$x0 + $column * $slot}] [expr {$y0 + 2 * $row_index * $pitch_y}]
        $inst setPlacementStatus FIRM
        incr index
    }
    puts [format "formatter seed: %s, %d registers in %d columns and %d rows from %.1f %.1f" \
        $unit [llength $members] $columns $rows [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
    return $members
}

set macro_east  [$core xMin]
set macro_south [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set macro_east  [expr {max($macro_east, [[$inst getBBox] xMax])}]
        set macro_south [expr {min($macro_south, [[$inst getBBox] yMin])}]
    }
}
set strip_gap  [expr {$macro_halo + $formatter_strip_gap}]
set east_x     [expr {double($macro_east) / $dbu + $strip_gap}]
set east_width [expr {double([$core xMax]) / $dbu - $east_x}]
set south_height [expr {double($macro_south) / $dbu - $strip_gap - double([$core yMin]) / $dbu}]
# An empty span leaves that formatter to the placer
set seeded {}
if {[llength $formatter_east_span] == 2} {
    lappend seeded {*}[seed_block u_fmt0 $formatter_east_members $east_x \
        [expr {double([$core yMin]) / $dbu + [lindex $formatter_east_span 0]}] \
        $east_width [expr {[lindex $formatter_east_span 1] - [lindex $formatter_east_span 0]}]]
}
if {[llength $formatter_south_span] == 2} {
    lappend seeded {*}[seed_block u_fmt1 $formatter_south_members \
        [expr {double([$core xMin]) / $dbu + [lindex $formatter_south_span 0]}] \
        [expr {double([$core yMin]) / $dbu}] \
        [expr {[lindex $formatter_south_span 1] - [lindex $formatter_south_span 0]}] $south_height]
}

# ------------------------------------------------------------------
# SRAM read capture seeds
# ------------------------------------------------------------------

lappend seeded {*}[seed_capture_registers $sram_master $macro_halo $capture_near_rows]

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

set start [clock seconds]
global_placement -timing_driven -routability_driven -density $place_density -skip_io
puts "global placement: [expr {[clock seconds] - $start}] s"
foreach inst $seeded {
    $inst setPlacementStatus PLACED
}

# Tie cells shared by neighbouring loads, now that the loads have a
# place. Every flop without a reset ties its RESET_B high, and a tie of
# its own for each would add a fifth to the cell count.
set ties 0
foreach tie [list $tie_lo_cell $tie_hi_cell] {
    incr ties [share_tie_cells $tie $tie_max_fanout $tie_max_span $tie_band_height]
}
puts "tie cells: $ties"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

set registers [stitch_scan_chains $build_dir/scan_chains.txt $reports_dir/3_scan_chains.rpt]
puts "scan: $registers registers in $scan_chains chains"

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Spare flops are added after stitching and stay out of the chains.
# The cover is taken on legal places: on global placement's own, a
# register that legalisation then moved into the soft-blocked gap
# beside an SRAM row ended 182.7 um from every group (R36).
detailed_placement
insert_spare_cells $reports_dir/3_1_place_gp_spares.rpt

# ------------------------------------------------------------------
# Legalisation and checks
# ------------------------------------------------------------------

# Cells go onto their rows here, so that this stage's database passes
# the keep-out and grid checks on its own
detailed_placement

# A group's cells fill its rows from the site's lower left corner and
# legalisation moves them, so a register within spare_cover of a site
# can end farther from the group. Each register farther than
# spare_cover from every group gets a group at the free site nearest
# to it.
set far [spare_far_registers $spare_cover]
if {[llength $far] > 0} {
    insert_spare_cells $reports_dir/3_1_place_gp_spares_added.rpt $far
    detailed_placement
}
check_placement -verbose
check_macros

global_connect
check_supplies $reports_dir/3_1_place_gp_supplies.rpt

estimate_parasitics -placement
check_constraints $reports_dir/3_1_place_gp_check_setup.rpt

set report [open $reports_dir/3_1_place_gp_timing.rpt w]
foreach corner $analysis_corners {
    report_group_slack $corner max $report
}
close $report

write_db $build_dir/3_1_place_gp.odb
