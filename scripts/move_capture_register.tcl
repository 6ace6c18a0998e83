# ------------------------------------------------------------------
# move_capture_register.tcl : placed database with one capture register moved
# ------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/config.tcl
source $flow_dir/lib/capture.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A far-bank register, taken 300 um up into the engine band
set moved 0
dict for {name entry} [sram_capture_registers $sram_master] {
    lassign $entry register gate pins
    if {[llength $pins] < 2} {
        continue
    }
    set box [$register getBBox]
    $register setPlacementStatus PLACED
    $register setLocation [$box xMin] [expr {[$box yMin] + round(300.0 * $dbu)}]
    puts "moved $name by 300 um"
    set moved 1
    break
}
if {!$moved} {
    error "no far-bank capture register found"
}

write_db $::env(BAD_DB)
