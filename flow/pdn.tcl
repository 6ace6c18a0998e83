# ------------------------------------------------------------------
# pdn.tcl : core ring, strap mesh and SRAM grid
# ------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/lib/common.tcl

load_stage $build_dir/2_2_scan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $core_origin core_x core_y

# ------------------------------------------------------------------
# Global connections
# ------------------------------------------------------------------

# Standard cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# SRAM periphery, array and ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground

global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Clock lanes
# ------------------------------------------------------------------

# TopMetal1 obstructions stop the straps where the clock trunk runs
# along the south strip and up the centre of the macro gap. They are
# removed once the grid is built, so the trunk can take the lanes.
set gap_left  0
set gap_right [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    if {[regexp {u_sram_c[01]_s} [$inst getName]]} {
        set gap_left [expr {max($gap_left, [[$inst getBBox] xMax])}]
    } else {
        set gap_right [expr {min($gap_right, [[$inst getBBox] xMin])}]
    }
}

# Straps of either net stand half a pitch apart from the core edge
set strap_step [expr {$tm1_pitch / 2.0}]
set gap_centre [expr {($gap_left + $gap_right) / 2.0 / $dbu - $core_x - $tm1_offset}]
set spine_x    [expr {round(($core_x + $tm1_offset + (floor($gap_centre / $strap_step) + 0.5) * $strap_step) * $dbu)}]
set lane_half  [expr {round($clock_lane_width * $dbu / 2)}]
set trunk_y    [expr {round(($core_y + $south_trunk_y) * $dbu)}]
set lane_top   [expr {round(($core_y + $spine_top_y) * $dbu)}]
set core_box   [$block getCoreArea]
set topmetal1  [[ord::get_db_tech] findLayer TopMetal1]

set lanes [list \
    [odb::dbObstruction_create $block $topmetal1 \
        [$core_box xMin] [expr {$trunk_y - $lane_half}] \
        [expr {$spine_x + $lane_half}] [expr {$trunk_y + $lane_half}]] \
    [odb::dbObstruction_create $block $topmetal1 \
        [expr {$spine_x - $lane_half}] [expr {$trunk_y - $lane_half}] \
        [expr {$spine_x + $lane_half}] $lane_top]]

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
    -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1    -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width  -pitch $tm1_pitch \
    -offset $tm1_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_width  -pitch $tm2_pitch \
    -offset $tm2_offset -extend_to_core_ring

# The straps of the two nets interleave, so each net's last strap stands
# half a pitch from one core edge, VDD's from the west and VSS's from
# the east. There the follow-pins drew 40 um of dense ADC logic from the
# ring and broke the EM limit. One more strap of that net stands just
# inside each such edge.
set core_width [expr {double([$core_box dx]) / $dbu}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -offset $tm1_edge_offset -number_of_straps 1 -nets VDD -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -offset [expr {$core_width - $tm1_edge_offset - $tm1_width}] -number_of_straps 1 -nets VSS \
    -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

define_pdn_grid -name sram_grid -macro -cells $sram_master -grid_over_boundary \
    -voltage_domains CORE

add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_m5_width \
    -spacing $macro_m5_spacing -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# A strap that misses its via leaves part of the mesh unfed
tee -variable pdn_log {pdngen}
if {[regexp -line {^.*PDN-0110.*$} $pdn_log line]} {
    error "power grid: $line"
}

foreach lane $lanes {
    odb::dbObstruction_destroy $lane
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_supplies $reports_dir/2_pdn_supplies.rpt

write_db $build_dir/2_3_pdn.odb
