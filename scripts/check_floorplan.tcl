# ------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/config.tcl
source $flow_dir/lib/scan_chains.tcl
source $flow_dir/lib/capture.tcl
source $flow_dir/lib/spares.tcl

set failures 0
proc fail {message} {
    global failures
    puts "CHECK FAIL: $message"
    incr failures
}
proc pass {message} {
    puts "CHECK PASS: $message"
}

# A database or setting that cannot be read fails the check
if {[catch {
    if {![info exists ::env(CHECK_DB)]} {
        error "CHECK_DB is not set"
    }
    read_db $::env(CHECK_DB)
} message]} {
    puts "CHECK FAIL: cannot read the design: $message"
    exit 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
lassign $core_origin core_x core_y

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set macros {}
set cells  {}
set pads   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -glob -- [$master getType] {
        BLOCK   { lappend macros $inst }
        CORE_SPACER { }
        CORE*   { lappend cells  $inst }
        PAD*    { lappend pads   $inst }
    }
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The die must be square, and its area inside the window of the
# specification's die-area goal
proc die_area_window {limits_file} {
    set source [open $limits_file]
    set text [read $source]
    close $source
    foreach block [lrange [split [string map {"\[\[goal\]\]" "\x01"} $text] "\x01"] 1 end] {
        if {[regexp {figure\s*=\s*"die_area_um2"} $block]
            && [regexp {\nmin\s*=\s*([0-9.]+)} $block match low]
            && [regexp {\nmax\s*=\s*([0-9.]+)} $block match high]} {
            return [list $low $high]
        }
    }
    error "no die_area_um2 goal with min and max in $limits_file"
}
if {[catch {die_area_window $project_dir/signoff/das_chip.limits.toml} window]} {
    fail "die area window: $window"
} else {
    lassign $window die_low die_high
    set die_width  [um [$die dx]]
    set die_height [um [$die dy]]
    set die_area   [expr {$die_width * $die_height}]
    set figure [format "die %.2f x %.2f um, %.0f um2, window %.0f to %.0f um2" \
        $die_width $die_height $die_area $die_low $die_high]
    if {[$die dx] != [$die dy]} {
        fail "$figure, not square"
    } elseif {$die_area < $die_low || $die_area > $die_high} {
        fail "$figure, outside the window"
    } else {
        pass $figure
    }
}

# ------------------------------------------------------------------
# Utilisation
# ------------------------------------------------------------------

set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $util_band util_low util_high
set figure [format "utilisation %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, target %.0f%%)" \
    $utilisation $cell_area $macro_area $core_area $util_target]
if {$utilisation < $util_low || $utilisation > $util_high} {
    fail "$figure outside $util_low to $util_high%"
} else {
    pass $figure
}

# The routed design holds the target within one point. The placed
# figure, from that stage's own report of this check, stands beside it.
if {[info exists ::env(PLACED_REPORT)]} {
    set placed "none"
    if {![catch {open $::env(PLACED_REPORT)} source]} {
        regexp {CHECK PASS: utilisation ([0-9.]+)%} [read $source] match placed
        close $source
    }
    if {$placed eq "none"} {
        fail "no placed utilisation in $::env(PLACED_REPORT)"
    }
    set figure [format "routed utilisation %.1f%% against %.0f%% +- %.1f, placed %s%%" \
        $utilisation $util_target $util_routed_tolerance $placed]
    if {abs($utilisation - $util_target) > $util_routed_tolerance} {
        fail $figure
    } else {
        pass $figure
    }
}

# ------------------------------------------------------------------
# Macro rows, orientation and grid
# ------------------------------------------------------------------

if {[llength $macros] != 12} {
    fail "[llength $macros] macros, expected 12"
}
set grid [expr {round($manufacturing_grid * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[[$inst getMaster] getName] ne $sram_master} {
        fail "macro $name is a [[$inst getMaster] getName]"
        continue
    }
    if {![regexp {u_sram_c([01])_([sa])([012])} $name match channel kind bank]} {
        fail "macro $name has no channel, kind and bank in its name"
        continue
    }
    set row [lsearch -inline -regexp $macro_rows "^$channel +$bank "]
    lassign $row row_channel row_bank row_y orient
    set column_x [dict get $macro_columns $kind]
    set x [expr {[um [$box xMin]] - $core_x}]
    set y [expr {[um [$box yMin]] - $core_y}]
    if {[$inst getOrient] ne $orient} {
        fail "macro $name orientation [$inst getOrient], expected $orient"
    }
    if {abs($x - $column_x) > $site_width || abs($y - $row_y) > $row_height} {
        fail [format "macro %s at (%.2f, %.2f) in the core, expected (%.2f, %.2f)" $name $x $y $column_x $row_y]
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {![string match *FIRM* [$inst getPlacementStatus]] && ![string match *LOCKED* [$inst getPlacementStatus]]} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name is outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}
pass "[llength $macros] macros checked for row, orientation, grid and overlap"

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set field_x0 [$core xMax]
set field_x1 [$core xMin]
foreach macro $macros {
    set field_x0 [expr {min($field_x0, [[$macro getBBox] xMin] - $halo)}]
    set field_x1 [expr {max($field_x1, [[$macro getBBox] xMax] + $halo)}]
}
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMax] <= $field_x0 || [$box xMin] >= $field_x1} {
        continue
    }
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            if {[incr intruders] <= 10} {
                fail "cell [$inst getName] inside the keep-out of [$macro getName]"
            }
        }
    }
}
if {$intruders == 0} {
    pass "no cell within $macro_halo um of a macro"
} elseif {$intruders > 10} {
    fail "$intruders cells in all inside macro keep-outs"
}

# ------------------------------------------------------------------
# Pad sides
# ------------------------------------------------------------------

proc side_of {box} {
    global core
    if {[$box xMax] <= [$core xMin]} {
        return west
    } elseif {[$box xMin] >= [$core xMax]} {
        return east
    } elseif {[$box yMax] <= [$core yMin]} {
        return south
    } elseif {[$box yMin] >= [$core yMax]} {
        return north
    }
    return core
}

set tabled {}
dict for {side names} $pad_sides {
    foreach name $names {
        set inst [$block findInst u_pad_$name]
        lappend tabled u_pad_$name
        if {$inst eq "NULL"} {
            fail "pad u_pad_$name of the $side side is missing"
            continue
        }
        set placed [side_of [$inst getBBox]]
        if {$placed ne $side} {
            fail "pad u_pad_$name is on the $placed side, expected $side"
        }

        # The port bonded to a signal pad lies on the same side
        set pad_pin [$inst findITerm pad]
        if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
            foreach bterm [[$pad_pin getNet] getBTerms] {
                set bbox [$bterm getBBox]
                if {[side_of $bbox] ne $side} {
                    fail "port [$bterm getName] is on the [side_of $bbox] side, expected $side"
                }
            }
        }
    }
    set count [llength $names]
    puts "CHECK INFO: $side side $count pads"
}
foreach inst $pads {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master] && [lsearch -exact $tabled [$inst getName]] < 0} {
        fail "pad [$inst getName] is not in the pad table"
    }
}
set expected_counts {west 23 north 17 east 24 south 26}
dict for {side count} $expected_counts {
    if {[llength [dict get $pad_sides $side]] != $count} {
        fail "$side side lists [llength [dict get $pad_sides $side]] pads, expected $count"
    }
}
pass "pad sides checked for [llength $tabled] pads"

# ------------------------------------------------------------------
# SRAM read capture
# ------------------------------------------------------------------

# Every register that an A_DOUT pin reaches, directly or through the
# far-bank select, stands within the limit of each pin it captures from
set capture [sram_capture_registers $sram_master]
set capture_expected [expr {[llength $macros] * 64}]
set capture_far 0
set capture_worst 0.0
set capture_worst_name none
set capture_faults 0
dict for {name entry} $capture {
    lassign $entry register gate pins
    if {[llength $pins] >= 2} {
        incr capture_far
    }
    set distance [capture_distance $register $pins]
    if {$distance > $capture_worst} {
        set capture_worst $distance
        set capture_worst_name $name
    }
    if {$distance > $capture_distance_limit} {
        if {[incr capture_faults] <= 10} {
            fail [format "capture register %s stands %.1f um from its SRAM pin, limit %.1f um" \
                $name $distance $capture_distance_limit]
        }
    }
}
set capture_pins 0
dict for {name entry} $capture {
    incr capture_pins [llength [lindex $entry 2]]
}
if {$capture_pins != $capture_expected} {
    fail "[dict size $capture] capture registers take $capture_pins SRAM read pins, expected $capture_expected"
}
set figure [format "%d SRAM read capture registers (%d far-bank), worst %.1f um (%s), limit %.1f um" \
    [dict size $capture] $capture_far $capture_worst $capture_worst_name $capture_distance_limit]
if {$capture_faults > 10} {
    fail "$capture_faults capture registers in all past the limit, $figure"
} elseif {$capture_faults == 0 && $capture_pins == $capture_expected} {
    pass $figure
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Loads of a net, looking through the buffers that repair inserted
proc scan_loads {net} {
    set loads {}
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                if {$pin eq "SCD" || ($master eq $::lockup_master && $pin eq "D")} {
                    lappend loads $inst
                } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                    set out [[$inst findITerm X] getNet]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                }
            }
        }
        set frontier $next
    }
    return $loads
}

# Driver of a net, looking back through buffers
proc scan_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $inst
        }
    }
    return NULL
}

# Scan-out pad reached from a chain's last register through the
# multiplexer
# The scan-out path crosses the output multiplexer and whatever repair
# buffers and hold cells the flow put on it, up to 12 cells
proc reaches_pad {net pad} {
    set frontier [list $net]
    for {set depth 0} {$depth < 12} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[$inst getName] eq $pad} {
                    return 1
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return 0
}

# Spare flops stand outside the chains and are left out by name
set scan_flops {}
set domain_of [dict create]
foreach inst $cells {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend scan_flops $inst
        lassign [clock_source [$inst findITerm CLK]] root inversions
        dict set domain_of $inst [list $root [expr {$inversions % 2}]]
    }
}

# Scan enable on every scan flop
set enable_net [[[$block findInst u_pad_$scan_enable_pad] findITerm p2c] getNet]
set stray_enables 0
foreach inst $scan_flops {
    set net [[$inst findITerm SCE] getNet]
    set source [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    while {$source ne "NULL" && [string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
        set net [[[$source getInst] findITerm A] getNet]
        set source [net_driver $net]
    }
    if {$net ne $enable_net} {
        incr stray_enables
    }
}
if {$stray_enables > 0} {
    fail "$stray_enables scan flops are not enabled by $scan_enable_pad"
} else {
    pass "scan_en drives the enable of all [llength $scan_flops] scan flops"
}

# Chain lengths within a tolerance of an equal share of the scan flops
set share       [expr {double([llength $scan_flops]) / $scan_chains}]
set length_low  [expr {int(floor($share * (1.0 - $scan_length_margin)))}]
set length_high [expr {int(ceil($share * (1.0 + $scan_length_margin)))}]
if {[llength $scan_flops] == 0} {
    fail "no scan flops"
}
set chained [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_pad  u_pad_[lindex $scan_in_pads $chain]
    set out_pad u_pad_[lindex $scan_out_pads $chain]
    set net [[[$block findInst $in_pad] findITerm p2c] getNet]
    set members {}
    set previous {}
    set seen_rising 0
    set problems {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} {
            break
        }
        if {[llength $loads] > 1} {
            lappend problems "forks after [expr {$previous eq "" ? $in_pad : [$previous getName]}]"
            break
        }
        set inst [lindex $loads 0]
        if {[[$inst getMaster] getName] eq $lockup_master} {
            set reset [[$inst findITerm RESET_B] getNet]
            set tie [expr {$reset eq "NULL" ? "NULL" : [net_driver $reset]}]
            if {$tie eq "NULL" || ![string match sg13g2_tiehi [[[$tie getInst] getMaster] getName]]} {
                lappend problems "lockup [$inst getName] reset is not tied high"
            }
            set net [[$inst findITerm Q] getNet]
            set pending_lockup 1
            continue
        }
        if {[dict exists $chained $inst]} {
            lappend problems "loops back to [$inst getName]"
            break
        }
        dict set chained $inst $chain
        lassign [dict get $domain_of $inst] root falling
        if {$previous ne ""} {
            set previous_root [lindex [dict get $domain_of $previous] 0]
            if {$previous_root ne $root && ![info exists pending_lockup]} {
                lappend problems "no lockup between [$previous getName] and [$inst getName]"
            }
        }
        unset -nocomplain pending_lockup
        if {$falling && $seen_rising} {
            lappend problems "falling-edge flop [$inst getName] after a rising-edge flop"
        }
        if {!$falling} {
            set seen_rising 1
        }
        lappend members $inst
        set previous $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    set length [llength $members]
    if {$length < $length_low || $length > $length_high} {
        lappend problems "length $length outside $length_low to $length_high"
    }
    if {$length > 0} {
        set last [lindex $members end]
        if {[regexp {stage1_q} [$last getName]]} {
            lappend problems "ends on synchroniser stage [$last getName]"
        }
        if {![reaches_pad [[$last findITerm Q] getNet] $out_pad]} {
            lappend problems "does not reach $out_pad"
        }
    }
    if {[llength $problems] > 0} {
        foreach problem $problems {
            fail "scan chain $chain: $problem"
        }
    } else {
        pass "scan chain $chain: $in_pad to $out_pad, $length registers"
    }
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
if {$unchained != 0} {
    fail "$unchained scan flops are in no chain"
}

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

if {[catch {check_spares_per_band} message]} {
    fail "spare cells: $message"
}

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

if {[lindex $signal_layers end] ne "Metal5"} {
    fail "signal layers end at [lindex $signal_layers end], expected Metal5"
}
if {[lindex $clock_layers end] ne "TopMetal1"} {
    fail "clock layers end at [lindex $clock_layers end], expected TopMetal1"
}
set layer_faults 0
foreach net [$block getNets] {
    set type [$net getSigType]
    set supply [expr {$type eq "POWER" || $type eq "GROUND"}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2" && !$supply} {
                incr layer_faults
                fail "net [$net getName] has a special wire on TopMetal2"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $supply} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
            $opcode == $odb::dbWireDecoder_SHORT} {
            set layer_name [[$decoder getLayer] getName]
            if {[lsearch -exact $layers $layer_name] < 0} {
                lappend layers $layer_name
            }
        }
    }
    foreach layer_name $layers {
        if {$layer_name eq "TopMetal2" || ($layer_name eq "TopMetal1" && $type ne "CLOCK")} {
            incr layer_faults
            fail "net [$net getName] is routed on $layer_name"
        }
    }
}
if {$layer_faults == 0} {
    pass "signals on Metal1 to Metal5, TopMetal1 clock only, TopMetal2 supply only"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures > 0} {
    puts "CHECK FLOORPLAN: FAIL ($failures)"
    exit 1
}
puts "CHECK FLOORPLAN: PASS"
exit 0
