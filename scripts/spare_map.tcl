# ------------------------------------------------------------------
# spare_map.tcl : spare cell groups of a placed or routed database
# ------------------------------------------------------------------

# Writes one line per object to SPARE_MAP_OUT, tab-separated, in um
# from the core origin: the core, each SRAM, and each spare cell with
# its group, band, master, location and, for a flop, its clock net.
# scripts/spare_map.py turns the list into the specification's spare
# map and table.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/config.tcl
source $flow_dir/lib/scan_chains.tcl
source $flow_dir/lib/spares.tcl

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

foreach name {SPARE_DB SPARE_MAP_OUT} {
    if {![info exists ::env($name)]} {
        puts "spare map: FAIL, $name is not set"
        exit 1
    }
}
if {[catch {read_db $::env(SPARE_DB)} message]} {
    puts "spare map: FAIL, cannot read $::env(SPARE_DB): $message"
    exit 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set boxes [floorplan_band_boxes]

proc um_x {value} {
    global core dbu
    return [format %.2f [expr {double($value - [$core xMin]) / $dbu}]]
}
proc um_y {value} {
    global core dbu
    return [format %.2f [expr {double($value - [$core yMin]) / $dbu}]]
}

# ------------------------------------------------------------------
# Objects
# ------------------------------------------------------------------

set out [open $::env(SPARE_MAP_OUT) w]
puts $out [join [list core - - - [um_x [$core xMin]] [um_y [$core yMin]] [um_x [$core xMax]] [um_y [$core yMax]] - - -] "\t"]
set spares 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    if {$master eq $sram_master} {
        puts $out [join [list sram [$inst getName] - $master \
            [um_x [$box xMin]] [um_y [$box yMin]] [um_x [$box xMax]] [um_y [$box yMax]] - - -] "\t"]
        continue
    }
    if {![regexp {^(spare_g[0-9]+)_} [$inst getName] match group]} {
        continue
    }
    lassign [cell_centre $inst] x y
    set clock -
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        set clock [[$clock_pin getNet] getName]
    }

    # A spare in use drives a net from its output
    set output -
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" &&
            [$iterm getNet] ne "NULL" && ![string match tie* [string range $master 7 end]]} {
            set output [[$iterm getNet] getName]
        }
    }
    puts $out [join [list spare [$inst getName] $group $master \
        [um_x [$box xMin]] [um_y [$box yMin]] [um_x [$box xMax]] [um_y [$box yMax]] \
        [band_at $boxes $x $y] $clock $output] "\t"]
    incr spares
}
close $out
if {$spares == 0} {
    puts "spare map: FAIL, no spare cell in $::env(SPARE_DB)"
    exit 1
}
puts "spare map: $spares spare cells written to $::env(SPARE_MAP_OUT)"
