# ------------------------------------------------------------------
# handoff_views.tcl : abstract and netlists of the routed chip
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow config.tcl]
source $flow_dir/lib/common.tcl

if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff_dir [file normalize $::env(HANDOFF_DIR)]
} else {
    set handoff_dir $build_dir/handoff
}
file mkdir $handoff_dir

set analysis_corners {typ}
set_thread_count $num_threads
load_libraries
read_db $build_dir/6_final.odb

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

# Every used layer is obstructed over the extent of its shapes, inside
# the seal ring, because the signed-off GDS carries metal fill on every
# layer and the database holds none
write_abstract_lef -bloat_occupied_layers $handoff_dir/das_chip.lef.part

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

# Physical-only masters by LEF class: core and pad fillers, corner
# cells, bond pads, taps and end caps. Antenna diodes stay in the timing
# netlist, since their pins load the nets that the SPEF files describe.
set physical_classes {CORE_SPACER CORE_WELLTAP PAD_SPACER COVER COVER_BUMP ENDCAP*}
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach class $physical_classes {
            if {[string match $class [$master getType]]} {
                lappend physical_masters [$master getName]
                break
            }
        }
    }
}
puts "handoff views: [llength $physical_masters] physical-only masters left out of the timing netlist"

write_verilog -remove_cells $physical_masters $handoff_dir/das_chip.v.part
write_verilog -include_pwr_gnd $handoff_dir/das_chip.lvs.v.part

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

foreach view {das_chip.lef das_chip.v das_chip.lvs.v} {
    set part $handoff_dir/$view.part
    if {![file exists $part] || [file size $part] == 0} {
        error "handoff views: $view is missing or empty"
    }
    file rename -force $part $handoff_dir/$view
    puts "handoff views: $view [file size $handoff_dir/$view] bytes"
}
