# ------------------------------------------------------------------
# remove_spares.tcl : placed database without the south channel's spares
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]
source $flow_dir/lib/spares.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set boxes [floorplan_band_boxes]

set removed {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    lassign [cell_centre $inst] x y
    if {[band_at $boxes $x $y] eq "south_channel"} {
        lappend removed $inst
    }
}
if {[llength $removed] == 0} {
    error "no spare cells in the south channel"
}

set nets {}
foreach inst $removed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_* [$net getName]] && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
}
# Nets lose dont_touch first, since a pin of a dont_touch net cannot
# be disconnected
foreach net $nets {
    $net setDoNotTouch 0
}
foreach inst $removed {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
foreach net $nets {
    odb::dbNet_destroy $net
}
puts "removed [llength $removed] spare cells and [llength $nets] nets from the south channel"

write_db $::env(BAD_DB)
