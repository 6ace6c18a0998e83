# ------------------------------------------------------------------
# shift_heads.tcl : shift-mode timing from scan-in pins to chain heads
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow config.tcl]
source $flow_dir/lib/common.tcl

foreach name {CHECK_DB SCAN_CHAINS CHECK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "shift heads: $name is not set"
    }
}
foreach name {CHECK_DB SCAN_CHAINS} {
    if {![file exists $::env($name)]} {
        error "shift heads: no file $::env($name)"
    }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {slow fast}} {
    error "shift heads: corner $corner is neither slow nor fast"
}

# The shift constraints by default; the self-test passes a broken copy
set flow_sdc $project_dir/constraints/das_chip_shift.sdc
if {[info exists ::env(SHIFT_SDC)]} {
    set flow_sdc $::env(SHIFT_SDC)
}

# ------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------

# One corner a session, because a session with several corners mixes
# their delays on the clock paths
set analysis_corners [list $corner]
set ::clock_tree_built 1
load_stage $::env(CHECK_DB)

set routed 0
set clock_built 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        if {[$net getWire] ne "NULL"} {
            set routed 1
        }
        foreach iterm [$net getITerms] {
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set clock_built 1
            }
        }
    }
}
if {$clock_built} {
    set_propagated_clock [all_clocks]
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/shift_heads_$corner.spef
    read_spef  $build_dir/shift_heads_$corner.spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}

# ------------------------------------------------------------------
# Chain heads
# ------------------------------------------------------------------

# The first register of each chain, with its scan-in pad
set heads {}
set source [open $::env(SCAN_CHAINS)]
set chain ""
foreach line [split [read $source] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\S+)} $line -> chain in_pad out_pad]} {
        set want_head 1
        continue
    }
    if {$chain ne "" && $want_head && [regexp {^\s+(\S+) (rising|falling)} $line -> register edge]} {
        lappend heads [list $chain $in_pad [string map {\\ ""} $register] $edge]
        set want_head 0
    }
}
close $source
if {[llength $heads] == 0} {
    error "shift heads: no chain read from $::env(SCAN_CHAINS)"
}

# ------------------------------------------------------------------
# Slack from each pad
# ------------------------------------------------------------------

proc worst_path {port pin delay} {
    set paths [find_timing_paths -from $port -to $pin -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$slack eq "" || [string is double -strict $slack] == 0 || abs($slack) > 1e20} {
        return {}
    }
    return [list $slack [get_full_name [get_property $path startpoint_clock]] \
        [get_full_name [get_property $path endpoint_clock]]]
}

puts [format "shift heads: corner %s, %s parasitics, %s clocks, constraints %s" $corner $parasitics \
    [expr {$clock_built ? "propagated" : "ideal"}] [file tail $flow_sdc]]
puts [format "%-5s %-9s %-8s %9s %9s  %-10s %s" chain pin clock hold_ns setup_ns launch head]

set failures 0
set worst_hold 1e9
foreach head $heads {
    lassign $head chain in_pad register edge
    set port_name [regsub {^u_pad_(.*)_(\d+)$} $in_pad {\1[\2]}]
    set port [get_ports -quiet $port_name]
    set cell [get_cells -quiet $register]
    if {[llength $port] == 0 || [llength $cell] == 0} {
        puts "shift heads: FAIL, chain $chain: no port $port_name or no register $register"
        incr failures
        continue
    }
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name==SCD"]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
    if {[llength $pin] == 0 || [llength $clock_pin] == 0} {
        puts "shift heads: FAIL, chain $chain: $register has no SCD or clock pin"
        incr failures
        continue
    }
    set head_clocks [get_property $clock_pin clocks]
    set head_clock [expr {[llength $head_clocks] ? [get_full_name [lindex $head_clocks 0]] : "none"}]

    set hold  [worst_path $port $pin min]
    set setup [worst_path $port $pin max]
    set hold_text  unchecked
    set setup_text unchecked
    set launch     -
    if {[llength $hold]} {
        set hold_text [format %.3f [lindex $hold 0]]
        set launch    [lindex $hold 1]
    }
    if {[llength $setup]} {
        set setup_text [format %.3f [lindex $setup 0]]
    }
    puts [format "%-5s %-9s %-8s %9s %9s  %-10s %s" $chain $port_name $head_clock $hold_text $setup_text $launch $register]

    if {[llength $hold] == 0 || [llength $setup] == 0} {
        puts "shift heads: FAIL, chain $chain: the path from $port_name to its head is not timed for hold and setup"
        incr failures
        continue
    }
    if {[lindex $hold 2] ne $head_clock} {
        puts "shift heads: FAIL, chain $chain: hold is captured by [lindex $hold 2], the head runs on $head_clock"
        incr failures
    }
    if {[lindex $hold 0] < 0.0 || [lindex $setup 0] < 0.0} {
        puts "shift heads: FAIL, chain $chain: negative slack"
        incr failures
    }
    set worst_hold [expr {min($worst_hold, [lindex $hold 0])}]
}

if {$failures > 0} {
    puts "shift heads: FAIL, $failures of [llength $heads] chain heads"
    exit 1
}
puts [format "shift heads: PASS, %d chain heads timed at %s, worst hold %.3f ns" [llength $heads] $corner $worst_hold]
