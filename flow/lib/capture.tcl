# ------------------------------------------------------------------
# capture.tcl : SRAM read capture registers and their sites
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------

proc capture_is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

proc capture_is_buffer {master} {
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Output net of a single-output cell, or NULL
proc capture_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Registers whose D a net reaches through buffers and at most one
# other gate (the far-bank select). Each entry is {register gate}, with
# gate NULL for a direct capture.
proc capture_loads {net} {
    set found {}
    set frontier [list [list $net NULL]]
    for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach entry $frontier {
            lassign $entry current gate
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$inst getMaster] getType] eq "BLOCK"} {
                    continue
                }
                if {[capture_is_register $inst]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        lappend found [list $inst $gate]
                    }
                    continue
                }
                set out [capture_output_net $inst]
                if {$out eq "NULL"} {
                    continue
                }
                if {[capture_is_buffer $master]} {
                    lappend next [list $out $gate]
                } elseif {$gate eq "NULL"} {
                    lappend next [list $out $inst]
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Every read capture register with the macro output pins it captures
# from: a dict of register name to {register gate {iterm ...}}
proc sram_capture_registers {sram_master} {
    set block [ord::get_db_block]
    set registers [dict create]
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] ne $sram_master} {
            continue
        }
        foreach iterm [$macro getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach entry [capture_loads $net] {
                lassign $entry register gate
                set name [$register getName]
                if {[dict exists $registers $name]} {
                    set pins [lindex [dict get $registers $name] 2]
                } else {
                    set pins {}
                }
                lappend pins $iterm
                dict set registers $name [list $register $gate $pins]
            }
        }
    }
    return $registers
}

# Centre of a macro pin in database units
proc capture_pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# Largest Manhattan distance from a register's centre to its pins, um
proc capture_distance {register pins} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$register getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set worst 0.0
    foreach iterm $pins {
        lassign [capture_pin_xy $iterm] pin_x pin_y
        set worst [expr {max($worst, (abs($pin_x - $x) + abs($pin_y - $y)) / $dbu)}]
    }
    return $worst
}

# ------------------------------------------------------------------
# Seeding
# ------------------------------------------------------------------

# Each capture register is set at the x of its pins, in the rows
# midway between them for a far bank and in the first rows clear of
# the halo for a near bank, and held there through global placement.
# Its D net runs from one macro pin and its Q net to one gate in the
# engine band, so every point on that line is equally short for the
# placer, and left free, density spreading set some registers 640 um
# from their macro. Even and odd bits take alternate rows, since a
# scan flop is wider than the pin pitch.
proc seed_capture_registers {sram_master halo near_rows} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set row   [[lindex [$block getRows] 0] getSite]
    set pitch_x [$row getWidth]
    set pitch_y [$row getHeight]
    set core  [$block getCoreArea]
    set halo_dbu [expr {round($halo * $dbu)}]

    set seeded {}
    set far 0
    set near 0
    dict for {name entry} [sram_capture_registers $sram_master] {
        lassign $entry register gate pins
        set xs {}
        set ys {}
        set faces {}
        foreach iterm $pins {
            lassign [capture_pin_xy $iterm] x y
            lappend xs $x
            lappend ys $y
            set box [[$iterm getInst] getBBox]
            lappend faces [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? -1 : 1}]
        }
        set parity [expr {[regexp {\[([0-9]+)\]} $name match bit] ? $bit % 2 : 0}]
        set width [[$register getMaster] getWidth]
        set x [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs])) - $width / 2}]
        if {[llength $pins] >= 2} {
            set centre [expr {([::tcl::mathfunc::min {*}$ys] + [::tcl::mathfunc::max {*}$ys]) / 2}]
            set y [expr {$centre + ($parity ? 0 : -$pitch_y)}]
            incr far
        } else {
            set face [lindex $faces 0]
            set edge [lindex $ys 0]
            set offset [expr {$halo_dbu + ($near_rows + $parity) * $pitch_y}]
            set y [expr {$face > 0 ? $edge + $offset : $edge - $offset - $pitch_y}]
            incr near
        }
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $pitch_x) * $pitch_x}]
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $pitch_y) * $pitch_y}]
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        lappend seeded $register
    }
    puts "capture seed: $far far-bank and $near near-bank registers"
    return $seeded
}
