# ------------------------------------------------------------------
# common.tcl : loading and checks used by every OpenROAD stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------

# The SRAM views state their output pins' max_capacitance in farads
# (6.4e-14) under a pF unit, which stops repair. A run-time copy in the
# build folder gives the value in pF.
proc liberty_view {lib} {
    global build_dir
    set source [open $lib]
    set text [read $source]
    close $source
    if {![regexp {max_capacitance\s*:\s*"?[0-9.]+e-1[0-9]} $text]} {
        return $lib
    }
    set fixed {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\s*max_capacitance\s*:\s*)"?([0-9.]+e-1[0-9])"?(.*)$} $line match head value tail]} {
            set line "$head[format %.4f [expr {$value * 1e12}]]$tail"
        }
        lappend fixed $line
    }
    file mkdir $build_dir/lib
    set view $build_dir/lib/[file tail $lib]
    set target [open $view w]
    puts -nonewline $target [join $fixed "\n"]
    close $target
    return $view
}

proc load_libraries {} {
    global analysis_corners corner_libs
    define_corners {*}$analysis_corners
    foreach corner $analysis_corners {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner [liberty_view $lib]
        }
    }
}

proc load_stage {odb_file} {
    global num_threads platform_dir dont_use_cells
    set_thread_count $num_threads
    load_libraries
    read_db $odb_file
    read_constraints
    load_corner_rc $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}

# ------------------------------------------------------------------
# Wire parasitics by corner
# ------------------------------------------------------------------

# The sign-off run extracts the routed layout once, with the kit's
# rules, and scales the capacitance for each corner: its corner SPEF
# files carry a C_UNIT of 1.12 pF at slow and 0.88 pF at fast. Every
# stage of the flow scales its wire estimates and its own extraction
# by the same factors, so that repair sees the sign-off's loads and
# not the nominal ones, which read 0.1 to 0.3 ns optimistic at slow.
set corner_cap_scale [dict create slow 1.12 fast 0.88 typ 1.0]

# Reads the platform's layer and wire RC (RC_FILE) for every corner,
# then again for each analysis corner with its capacitance scaled. A
# line of the file that is not a set_layer_rc or set_wire_rc command,
# or a comment, stops the flow.
proc load_corner_rc {rc_file} {
    global analysis_corners corner_cap_scale
    source $rc_file
    set source [open $rc_file]
    set lines [split [read $source] "\n"]
    close $source
    foreach corner $analysis_corners {
        set scale [dict get $corner_cap_scale $corner]
        foreach line $lines {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            set command [lindex $line 0]
            if {$command ni {set_layer_rc set_wire_rc}} {
                error "corner rc: unexpected line '$line' in $rc_file"
            }
            set args [lrange $line 1 end]
            set at [lsearch -exact $args -capacitance]
            if {$at >= 0} {
                lset args [expr {$at + 1}] [expr {[lindex $args [expr {$at + 1}]] * $scale}]
            }
            $command {*}$args -corner $corner
        }
    }
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Any warning while reading the SDC (an object that is not found, a
# command that is ignored) stops the flow, because the constraint it
# belongs to would otherwise be dropped without a trace.
proc read_constraints {} {
    global flow_sdc
    if {![file exists $flow_sdc]} {
        error "constraints $flow_sdc not found"
    }
    tee -variable sdc_log [list read_sdc $flow_sdc]
    if {[regexp -line {^.*(WARNING|ERROR) STA-[0-9]+.*$} $sdc_log line]} {
        error "constraints: $line"
    }
}

# Unconstrained endpoints, unclocked registers and loops stop the flow.
# OpenSTA lists an output port that is the source of a generated clock
# as an unconstrained endpoint, although the port is the clock's own
# definition point. Exactly those ports are left out, and any other
# unconstrained endpoint still stops the flow.
proc check_constraints {report_file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        if {![$clock is_generated]} {
            continue
        }
        foreach source [get_property $clock sources] {
            set name [get_full_name $source]
            if {[llength [get_ports -quiet $name]] > 0} {
                lappend clock_ports $name
            }
        }
    }

    tee -variable setup_log -quiet {
        check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks
    }

    # Sections of a header line and indented entries
    set sections {}
    foreach line [split $setup_log "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^\S} $line] || [llength $sections] == 0} {
            lappend sections [list $line]
        } else {
            set last [lindex $sections end]
            lset sections end [lappend last [string trim $line]]
        }
    }

    # A section of unconstrained endpoints that held only clock ports is
    # dropped, and every other section stays
    set remaining {}
    set excused   {}
    foreach section $sections {
        set header  [lindex $section 0]
        set entries [lrange $section 1 end]
        if {[string match *unconstrained* $header]} {
            set kept {}
            foreach entry $entries {
                if {[lsearch -exact $clock_ports $entry] >= 0} {
                    lappend excused $entry
                } else {
                    lappend kept $entry
                }
            }
            if {[llength $entries] > 0 && [llength $kept] == 0} {
                continue
            }
            set entries $kept
        }
        lappend remaining $header
        foreach entry $entries {
            lappend remaining "  $entry"
        }
    }

    set report [open $report_file w]
    puts $report [join $remaining "\n"]
    puts $report "generated_clock_ports_excused [llength $excused] ([join $excused { }])"
    close $report
    if {[llength $remaining] > 0} {
        puts [join $remaining "\n"]
        error "check_setup found problems, see $report_file"
    }
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

# Every supply pin of every instance sits on a net, and both core nets
# pass the grid's connectivity check
proc check_supplies {report_file} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set report [open $report_file w]
    puts $report "unconnected_supply_pins [llength $open]"
    foreach pin [lrange $open 0 99] {
        puts $report "  $pin"
    }
    close $report
    if {[llength $open] > 0} {
        error "[llength $open] supply pins are not connected, see $report_file"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Every macro is placed and fixed, lies inside the core on the
# manufacturing grid, and overlaps no other macro
proc check_macros {} {
    global manufacturing_grid
    set block [ord::get_db_block]
    set grid  [expr {round($manufacturing_grid * [$block getDbUnitsPerMicron])}]
    set core  [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name is outside the core"
        }
        foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        error "illegal macro placement: [join $faults {, }]"
    }
}

# ------------------------------------------------------------------
# Timing by path group
# ------------------------------------------------------------------

# Worst and total negative slack of every path group at one corner,
# one line a group
proc report_group_slack {corner delay channel} {
    tee -variable worst_log -quiet [list \
        report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1 -digits 3]
    tee -variable failing_log -quiet [list \
        report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1000000 \
            -slack_max 0.0 -digits 3]
    set groups [dict create]
    foreach pass {worst failing} {
        set group {}
        foreach line [split [set ${pass}_log] "\n"] {
            if {[regexp {^\S+/\S+ group (.+?)\s*$} $line match name]} {
                set group $name
                if {![dict exists $groups $group]} {
                    dict set groups $group [list {} 0.0 0]
                }
            } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line match slack]} {
                lassign [dict get $groups $group] worst total count
                if {$pass eq "worst"} {
                    set worst $slack
                } elseif {$slack < 0.0} {
                    set total [expr {$total + $slack}]
                    incr count
                }
                dict set groups $group [list $worst $total $count]
            }
        }
    }
    dict for {group figures} $groups {
        lassign $figures worst total count
        puts $channel [format "%-5s %-4s %-14s wns %8.3f tns %10.3f failing %6d" \
            $corner $delay $group $worst $total $count]
    }
}
