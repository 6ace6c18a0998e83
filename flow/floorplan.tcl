# ------------------------------------------------------------------
# floorplan.tcl : die, pad ring, SRAM field and keep-outs
# ------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/lib/common.tcl
file mkdir $reports_dir

set_thread_count $num_threads

# ------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------

read_lef $tech_lef
foreach lef $lef_files {
    read_lef $lef
}
load_libraries
read_verilog $build_dir/1_synth.v
link_design $design_name

read_constraints
load_corner_rc $platform_dir/setRC.tcl
check_constraints $reports_dir/2_floorplan_check_setup.rpt

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------

lassign $core_origin core_x core_y
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_size $die_size] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
    -site      $site_name

# ------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------

# Metal1 to Metal5 follow the cells' pin grid from the core origin
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer \
        -x_offset [expr {fmod($core_x, $track_pitch_x)}] -x_pitch $track_pitch_x \
        -y_offset [expr {fmod($core_y, $track_pitch_y)}] -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------

make_fake_io_site -name IOLibSite  -width 1          -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites \
    -horizontal_site IOLibSite \
    -vertical_site   IOLibSite \
    -corner_site     IOLibCSite \
    -offset          [expr {$io_sealring + $io_bondpad}]

# Each side is divided into equal slots, one pad centred in each, in
# the order of the pad table. The slot pitch leaves a filler gap
# between neighbours, so no supply pad abuts another pad.
set ring_start [expr {$io_sealring + $io_bondpad + $io_length}]
set ring_end   [expr {$die_size - $io_sealring - $io_bondpad - $io_length}]
set ring_span  [expr {floor($ring_end) - $ring_start}]
set pad_rows   [dict create west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH]

dict for {side pads} $pad_sides {
    set pitch [expr {$ring_span / [llength $pads]}]
    set slot 0
    foreach pad $pads {
        set centre [expr {$ring_start + ($slot + 0.5) * $pitch}]
        place_pad -row [dict get $pad_rows $side] \
            -location [expr {round($centre - $io_width / 2.0)}] u_pad_$pad
        incr slot
    }
}

# Pad ring supplies, joined by abutment along the ring
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

place_corners $io_corner_master
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_filler_masters
}
global_connect
connect_by_abutment

# Bond pads centred on each pad cell, outside it
place_bondpad -bond $io_bond_master u_pad_* \
    -offset [list [expr {($io_width - $io_bondpad) / 2.0}] [expr {-$io_bondpad}]]
remove_io_rows

# Every pad of the netlist must have found its slot
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && ![$inst isPlaced]} {
        error "pad [$inst getName] is not in the pad table"
    }
}

# ------------------------------------------------------------------
# SRAM field
# ------------------------------------------------------------------

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

set placed_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set name [$inst getName]
    if {![regexp {u_sram_c([01])_([sa])([012])} $name match channel kind bank]} {
        error "SRAM $name does not follow u_sram_c<channel>_<s|a><bank>"
    }
    set row [lsearch -inline -regexp $macro_rows "^$channel +$bank "]
    lassign $row row_channel row_bank row_y orient

    # Lower-left corner on the site and row grid of the core
    set x [expr {$core_x + [snap [dict get $macro_columns $kind] $site_width]}]
    set y [expr {$core_y + [snap $row_y $row_height]}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed_macros $inst
}
if {[llength $placed_macros] != 12} {
    error "expected 12 SRAMs of $sram_master, found [llength $placed_macros]"
}

# Halo: no rows within the halo of a macro, and a hard blockage over it
# for any cell that the placer would still move there
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $placed_macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ------------------------------------------------------------------
# Central gap
# ------------------------------------------------------------------

# The gap between the columns carries the far banks' buses and the
# clock spine. Soft blockages keep logic out of it along the macro rows
# and leave it open where it meets the channels and the engine band,
# so that repair can still put bus repeaters in it.
set gap_left  0
set gap_right [[$block getDieArea] xMax]
set row_spans {}
foreach inst $placed_macros {
    set box [$inst getBBox]
    if {[regexp {u_sram_c[01]_s} [$inst getName]]} {
        set gap_left [expr {max($gap_left, [$box xMax])}]
    } else {
        set gap_right [expr {min($gap_right, [$box xMin])}]
    }
    dict set row_spans [$box yMin] [$box yMax]
}
dict for {row_bottom row_top} $row_spans {
    create_blockage -soft -region [list \
        [expr {double($gap_left + $halo) / $dbu}]  [expr {double($row_bottom - $halo) / $dbu}] \
        [expr {double($gap_right - $halo) / $dbu}] [expr {double($row_top + $halo) / $dbu}]]
}

# ------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------

check_macros

set report [open $reports_dir/2_floorplan_macros.rpt w]
puts $report [format "%-40s %-4s %10s %10s" instance orient x_core y_core]
foreach inst $placed_macros {
    set box [$inst getBBox]
    puts $report [format "%-40s %-4s %10.3f %10.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu - $core_x}] [expr {double([$box yMin]) / $dbu - $core_y}]]
}
close $report

report_design_area
write_db $build_dir/2_1_floorplan.odb
