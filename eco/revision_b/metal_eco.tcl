# ------------------------------------------------------------------
# metal_eco.tcl : revision B through spare cells, metal only
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow config.tcl]
source $flow_dir/lib/common.tcl
source $flow_dir/backend_procs.tcl
source $flow_dir/lib/parasitics.tcl
source $flow_dir/lib/clock_spine.tcl

set base_db        $::env(REVB_BASE_DB)
set expected_gates 11
set route_passes   64
set grt_adjustments {
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}

file mkdir $build_dir $reports_dir

# ------------------------------------------------------------------
# Release 1.2 database
# ------------------------------------------------------------------

set ::clock_tree_built 1
load_stage $base_db
set_propagated_clock [all_clocks]

# The router keeps the layers of the routed database: a lower top layer
# stops it at the old guides (DRT-0155), so the change may use every
# signal layer
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# The final stage drew the TopMetal1 trunk and spine as the clock net's
# routed wire. The router would take that wire for its own and rip it
# up, so the spine goes back to special wiring for the route and is
# drawn again afterwards, exactly as the final stage draws it.
set spine_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_spine"} {
        lappend spine_nets $net
    }
}
if {[llength $spine_nets] != 1} {
    error "revision B: [llength $spine_nets] nets with the clock_spine rule, expected one"
}
set spine_net [lindex $spine_nets 0]
odb::dbWire_destroy [$spine_net getWire]
puts "revision B: [draw_spine_special $spine_net] via stacks of [$spine_net getName] drawn as special wiring"

# Special nets and their cells are held, so the clock trunk and the
# pad nets keep their wiring
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

# The one register whose name, read without its escapes, matches
proc find_register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "revision B: [llength $found] registers match $pattern, expected one"
    }
    set inst [lindex $found 0]
    if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
        error "revision B: [$inst getName] is a [[$inst getMaster] getName], not a scan flop"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "revision B: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of the cells on a list of nets and instances
proc centroid {objects} {
    set x 0
    set y 0
    set count 0
    foreach object $objects {
        if {[string match *_p_odb__dbNet $object]} {
            set cells {}
            foreach iterm [$object getITerms] {
                lappend cells [$iterm getInst]
            }
        } else {
            set cells [list $object]
        }
        foreach inst $cells {
            lassign [cell_centre $inst] cx cy
            set x [expr {$x + $cx}]
            set y [expr {$y + $cy}]
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ------------------------------------------------------------------
# Spare gates
# ------------------------------------------------------------------

# A spare gate is free while its output is open and every input is on
# a tie-low net of its own group
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || ![string match spare_g*_lo_* [$net getName]]} {
            return 0
        }
    }
    return 1
}

# The free spare of one of the given masters nearest to a point
proc take_spare {masters x y function} {
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_g* [$inst getName]] ||
            [[$inst getMaster] getName] ni $masters || ![spare_is_free $inst]} {
            continue
        }
        lassign [cell_centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "revision B: no free spare of $masters for $function"
    }
    $best setDoNotTouch 0
    lappend ::used_spares [list $best $function]
    return $best
}

# Moves a spare input from its tie to a net. The tie net loses its
# dont_touch so that the pin can leave it.
proc connect_input {inst pin net} {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
        $tie setDoNotTouch 0
        $iterm disconnect
        dict set ::touched_nets [$tie getName] $tie
    }
    $iterm connect $net
    dict set ::touched_nets [$net getName] $net
}

proc connect_output {inst pin net_name} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    [$inst findITerm $pin] connect $net
    dict set ::touched_nets $net_name $net
    return $net
}

# Moves a register's D pin from its net to a new one
proc move_data_pin {register net} {
    set iterm [$register findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    dict set ::touched_nets [$old getName] $old
    dict set ::touched_nets [$net getName] $net
}

# A 2-input NOR from a nor2, or from an a21oi with both AND inputs on
# the same net
proc take_nor {x y function a b name} {
    set inst [take_spare {sg13g2_nor2_1 sg13g2_a21oi_1} $x $y $function]
    if {[[$inst getMaster] getName] eq "sg13g2_nor2_1"} {
        connect_input $inst A $a
        connect_input $inst B $b
    } else {
        connect_input $inst A1 $a
        connect_input $inst A2 $a
        connect_input $inst B1 $b
    }
    return [connect_output $inst Y $name]
}

proc take_nand {x y function a b name} {
    set inst [take_spare {sg13g2_nand2_1} $x $y $function]
    connect_input $inst A $a
    connect_input $inst B $b
    return [connect_output $inst Y $name]
}

set ::used_spares  {}
set ::touched_nets [dict create]

# ------------------------------------------------------------------
# Registers and nets of the change
# ------------------------------------------------------------------

set gate0_register     [find_register {u_core.u_capture.pulse_gate_q\[0\]*}]
set pair_last_register [find_register {u_core.u_capture.pair_last_q*}]
set read_register      [find_register {u_core.u_regs.rd_data\[0\]*}]
set sync_register      [find_register {u_core.u_regs.u_sync_rd.stage2_q*}]
set seen_register      [find_register {u_core.u_regs.rd_toggle_seen*}]
set address_nets {}
for {set bit 0} {$bit < 7} {incr bit} {
    lappend address_nets [pin_net [find_register "u_core.u_spi.rd_addr\\\[$bit\\\]*"] Q]
}

# On a read of address 0x00 the next state of ID bit 1, which is 1 in
# both codes, equals the datapath reset that gates the read data. Bit 0
# takes it there, so the change needs no tap on the reset tree.
set bit1_register [find_register {u_core.u_regs.rd_data\[1\]*}]

set gate0_net     [pin_net $gate0_register D]
set pair_last_net [pin_net $pair_last_register D]
set read_net      [pin_net $read_register D]
set bit1_net      [pin_net $bit1_register D]
set sync_net      [pin_net $sync_register Q]
set seen_net      [pin_net $seen_register Q]
puts "revision B: gate 0 data [$gate0_net getName], last pair [$pair_last_net getName]"
puts "revision B: read data 0 [$read_net getName], read data 1 [$bit1_net getName]"

global_route -start_incremental

# ------------------------------------------------------------------
# Gate 0 held low in the last pair
# ------------------------------------------------------------------

# The mux's A1 stays on its tie-low net
lassign [centroid [list $gate0_register $pair_last_register $gate0_net]] x y
set gate_mux [take_spare {sg13g2_mux2_1} $x $y "gate 0 clear in the last pair"]
connect_input $gate_mux S  $pair_last_net
connect_input $gate_mux A0 $gate0_net
set gate0_new [connect_output $gate_mux X revb_gate0_next]
move_data_pin $gate0_register $gate0_new

# ------------------------------------------------------------------
# ID bit 0 set on a read of address 0x00
# ------------------------------------------------------------------

# s = rd_event & (rd_addr == 0), and D0 = s ? D1_old : D0_old
lassign [centroid [concat $address_nets [list $read_register $sync_register $seen_register]]] x y
lassign $address_nets a0 a1 a2 a3 a4 a5 a6
set n01 [take_nor  $x $y "address bits 0-1 zero" $a0 $a1 revb_id_addr01_zero]
set n23 [take_nor  $x $y "address bits 2-3 zero" $a2 $a3 revb_id_addr23_zero]
set n45 [take_nor  $x $y "address bits 4-5 zero" $a4 $a5 revb_id_addr45_zero]
set m03 [take_nand $x $y "address bits 0-3 nonzero" $n01 $n23 revb_id_addr03_nonzero]
set w   [take_nor  $x $y "address bits 0-3 and 6 zero" $m03 $a6 revb_id_addr036_zero]
set zb  [take_nand $x $y "address nonzero" $w $n45 revb_id_addr_nonzero]

set event_gate [take_spare {sg13g2_xor2_1} $x $y "read event"]
connect_input $event_gate A $sync_net
connect_input $event_gate B $seen_net
set event_net [connect_output $event_gate X revb_id_read_event]

set event_inverter [take_spare {sg13g2_inv_1} $x $y "no read event"]
connect_input $event_inverter A $event_net
set idle_net [connect_output $event_inverter Y revb_id_read_idle]

set select_net [take_nor $x $y "read of address 0x00" $zb $idle_net revb_id_bit0_select]

set bit0_mux [take_spare {sg13g2_mux2_1} $x $y "ID bit 0 from bit 1"]
connect_input $bit0_mux S  $select_net
connect_input $bit0_mux A0 $read_net
connect_input $bit0_mux A1 $bit1_net
set read_new [connect_output $bit0_mux X revb_id_bit0_next]
move_data_pin $read_register $read_new

# ------------------------------------------------------------------
# Spare count
# ------------------------------------------------------------------

set used_report [open $reports_dir/6_final_spares_used.rpt w]
puts $used_report "# spare gates that revision B uses: instance, master, group centre, function"
foreach entry $::used_spares {
    lassign $entry inst function
    lassign [cell_centre $inst] cx cy
    puts $used_report [format "%-24s %-16s %8.1f %8.1f  %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] $function]
}
close $used_report
if {[llength $::used_spares] != $expected_gates} {
    error "revision B: [llength $::used_spares] spare gates used, expected $expected_gates"
}

# ------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------

dict for {net_name net} $::touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports_dir/6_revision_b_congestion.rpt

detailed_route \
    -droute_end_iter $route_passes \
    -output_drc      $reports_dir/6_revision_b_drc.rpt \
    -verbose         1

set markers 0
if {![file exists $reports_dir/6_revision_b_drc.rpt]} {
    error "revision B: router report missing"
}
set drc_file [open $reports_dir/6_revision_b_drc.rpt]
foreach line [split [read $drc_file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $drc_file
set antennas [check_antennas -report_file $reports_dir/6_revision_b_antennas.rpt]
global_connect
check_supplies $reports_dir/6_revision_b_supplies.rpt

foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 0
    }
}
puts "revision B: clock spine [draw_spine_wire $spine_net [$block findNonDefaultRule clock_spine]] loads on [$spine_net getName]"

set figures [open $reports_dir/6_revision_b.fig w]
puts $figures "spare_gates_used [llength $::used_spares]"
puts $figures "nets_rewired [dict size $::touched_nets]"
puts $figures "router_markers $markers"
puts $figures "antenna_violations $antennas"
close $figures
puts "revision B: [llength $::used_spares] spare gates, [dict size $::touched_nets] nets rewired and rerouted,\
    $markers router markers, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
    error "revision B: $markers router markers and $antennas antenna violations left"
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v

read_corner_parasitics $build_dir/6_final
report_corner_slack  $reports_dir/6_final_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports_dir/6_final_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports_dir/6_final_hold_fast.rpt
foreach pin [list [$gate0_register getName]/D [$read_register getName]/D] {
    report_checks -to $pin -path_delay max -scenes slow -format full_clock_expanded >> $reports_dir/6_revision_b_paths.rpt
    report_checks -to $pin -path_delay min -scenes fast -format full_clock_expanded >> $reports_dir/6_revision_b_paths.rpt
}
