# ------------------------------------------------------------------
# cts.tcl : clock trees, post-tree timing and hold repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/lib/common.tcl
source $flow_dir/backend_procs.tcl
source $flow_dir/lib/clock_spine.tcl

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# The Liberty fanout limit of 8 holds on clock nets too, so the leaf
# clusters stay at 8 and long nets get a buffer every 200 um. The trunk
# cells are left out of the list, because the tree builder skips a net
# that one of its own buffers drives.
set cts_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer   sg13g2_buf_8
set cts_cluster_size  8
set cts_cluster_span  100
set cts_buffer_step   200
set setup_margin      0.05
set hold_margin       0.05
set repair_passes     20

load_stage $build_dir/3_place.odb

# Clock wires are estimated on Metal5 until global routing, because the
# long trunk, spine and rib nets decide the insertion and the leaf nets
# are too short for their layer to matter
set_wire_rc -clock -layer Metal5

# ------------------------------------------------------------------
# Core clock trunk
# ------------------------------------------------------------------

source $flow_dir/clock_trunk.tcl

# ------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------

# Below the taps the tree builder works on the listed nets alone. The
# nets behind clock gates must be listed too, or they stay unbuffered.
# ADC and SPI clocks get their own trees from their pads.
set leaf_nets {}
foreach net [concat $tap_nets $early_nets] {
    lappend leaf_nets [$net getName]
}
foreach port {adc_clk spi_sclk} {
    foreach pad_pin [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$pad_pin getInst]
        if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            continue
        }
        set local_root [[$inst findITerm p2c] getNet]
        $local_root setSigType CLOCK
        lappend leaf_nets [$local_root getName]
        foreach iterm [$local_root getITerms] {
            if {[$iterm isOutputSignal] || ![string match sg13g2_*gcp_* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set gated [[[$iterm getInst] findITerm GCLK] getNet]
            $gated setSigType CLOCK
            lappend leaf_nets [$gated getName]
        }
    }
}

# ------------------------------------------------------------------
# Band split
# ------------------------------------------------------------------

# The SRAM rows block Metal1 to Metal4, so a leaf tree whose registers
# lie in two of the free bands between the rows is routed round the end
# of a row. The tree builder estimates such a net as a straight line,
# and on the routed layout of the core clock the far-bank capture
# registers of channel 1, behind their clock gate in the next band,
# came 0.6 ns after the bulk of the registers. Each group of a leaf
# net's registers that lies in another band than the net's driver, or
# every group when the driver is in no band and the registers lie in
# two or more, gets a band buffer at the group's centre, fed by a
# buffer beside the driver that drives the long wire. The band buffer's
# net is then built as a tree of its own inside the band. A point lies
# in a band when it lies over an SRAM column; the gap between the
# columns and the strips beside them are in no band.
set band_cell      sg13g2_buf_16
set band_min_sinks 4

proc sram_bands {master} {
    set columns {}
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax]]
        lappend rows [list [$box yMin] [$box yMax]]
    }
    return [list [lsort -unique $columns] [lsort -unique -integer -index 0 $rows]]
}

# The band of a point: the number of SRAM rows below it, or -1 outside
# the SRAM columns
proc band_of {bands x y} {
    lassign $bands columns rows
    set inside 0
    foreach column $columns {
        if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} {
            set inside 1
        }
    }
    if {!$inside} {
        return -1
    }
    set band 0
    foreach row $rows {
        if {$y >= [lindex $row 1]} {
            incr band
        }
    }
    return $band
}

proc split_clock_bands {net_names bands cell min_sinks} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set master [[ord::get_db] findMaster $cell]
    set new_nets {}
    set count 0
    foreach name $net_names {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        # A pad's position is taken at the core edge beside it
        set box [[$driver getInst] getBBox]
        set dx [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set dy [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        set driver_band [band_of $bands $dx $dy]
        set groups [dict create]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![string match sg13g2_* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set ibox [[$iterm getInst] getBBox]
            set x [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
            set y [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
            set band [band_of $bands $x $y]
            if {$band >= 0} {
                dict lappend groups $band [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
            }
        }
        if {$driver_band < 0 && [dict size $groups] < 2} {
            continue
        }
        dict for {band members} $groups {
            if {$band == $driver_band || [llength $members] < $min_sinks} {
                continue
            }
            set x 0
            set y 0
            foreach member $members {
                set x [expr {$x + [lindex $member 1]}]
                set y [expr {$y + [lindex $member 2]}]
            }
            set x [expr {$x / [llength $members] / double($dbu)}]
            set y [expr {$y / [llength $members] / double($dbu)}]
            set buffer [insert_buffer -load_pins [lmap member $members {lindex $member 0}] -buffer_cell $cell \
                -location [list $x $y] -buffer_name clk_band -net_name clk_band_net]
            set band_inst [$block findInst [get_full_name $buffer]]
            set band_net  [[$band_inst findITerm X] getNet]
            $band_net setSigType CLOCK
            lappend new_nets [$band_net getName]
            set feed [insert_buffer -load_pins [list "[$band_inst getName]/A"] -buffer_cell $cell \
                -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] \
                -buffer_name clk_band_feed -net_name clk_band_feed_net]
            set feed_inst [$block findInst [get_full_name $feed]]
            [[$feed_inst findITerm X] getNet] setSigType CLOCK
            puts [format "band split: %s, %d registers from band %d to band %d at (%.1f, %.1f)" \
                $name [llength $members] $driver_band $band $x $y]
            incr count
        }
    }
    puts "band split: $count groups"
    return $new_nets
}

# ------------------------------------------------------------------
# Far groups
# ------------------------------------------------------------------

# The tree builder roots a gated net's tree at the centre of its
# registers. The per-pulse settings gate of each channel drives loop
# settings beside the engine and header fields about 1.5 mm away beside
# the formatter, so the root fell between them and both clusters came
# 0.7 ns after the bulk of the registers, behind a 0.8 mm wire from the
# gate. The sinks of each gated net are clustered by single linkage
# over far_link_span, and every cluster whose centre lies more than
# far_span from the gate gets a buffer at its centre, fed by a buffer
# beside the gate. No other gated net has a cluster beyond 600 um.
set far_link_span  200.0
set far_span       800.0
set far_min_sinks  4

proc sink_clusters {points link} {
    set count [llength $points]
    for {set index 0} {$index < $count} {incr index} {
        set parent($index) $index
    }
    for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $points $first] name x1 y1
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            lassign [lindex $points $second] name x2 y2
            if {abs($x1 - $x2) + abs($y1 - $y2) > $link} {
                continue
            }
            set root1 $first
            while {$parent($root1) != $root1} {
                set root1 $parent($root1)
            }
            set root2 $second
            while {$parent($root2) != $root2} {
                set root2 $parent($root2)
            }
            set parent($root1) $root2
        }
    }
    set clusters [dict create]
    for {set index 0} {$index < $count} {incr index} {
        set root $index
        while {$parent($root) != $root} {
            set root $parent($root)
        }
        dict lappend clusters $root [lindex $points $index]
    }
    return [dict values $clusters]
}

proc split_far_groups {net_names cell link span min_sinks} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set new_nets {}
    foreach name $net_names {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_*gcp_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set box [[$driver getInst] getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set points {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set ibox [[$iterm getInst] getBBox]
            lappend points [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                [expr {([$ibox xMin] + [$ibox xMax]) / 2.0 / $dbu}] [expr {([$ibox yMin] + [$ibox yMax]) / 2.0 / $dbu}]]
        }
        foreach cluster [sink_clusters $points $link] {
            set x 0.0
            set y 0.0
            foreach point $cluster {
                set x [expr {$x + [lindex $point 1]}]
                set y [expr {$y + [lindex $point 2]}]
            }
            set x [expr {$x / [llength $cluster]}]
            set y [expr {$y / [llength $cluster]}]
            if {[llength $cluster] < $min_sinks || abs($x - $dx) + abs($y - $dy) <= $span} {
                continue
            }
            set buffer [insert_buffer -load_pins [lmap point $cluster {lindex $point 0}] -buffer_cell $cell \
                -location [list $x $y] -buffer_name clk_band_far -net_name clk_band_far_net]
            set far_inst [$block findInst [get_full_name $buffer]]
            set far_net  [[$far_inst findITerm X] getNet]
            $far_net setSigType CLOCK
            lappend new_nets [$far_net getName]
            set feed [insert_buffer -load_pins [list "[$far_inst getName]/A"] -buffer_cell $cell \
                -location [list $dx $dy] -buffer_name clk_band_far_feed -net_name clk_band_far_feed_net]
            set feed_inst [$block findInst [get_full_name $feed]]
            [[$feed_inst findITerm X] getNet] setSigType CLOCK
            dict lappend ::far_feeds [[$driver getInst] getName] [$feed_inst getName]
            puts [format "far group: %s, %d registers at (%.1f, %.1f), %.0f um from the gate" \
                $name [llength $cluster] $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
        }
    }
    return $new_nets
}

set far_feeds [dict create]
set leaf_nets [concat $leaf_nets [split_far_groups $leaf_nets $band_cell $far_link_span $far_span $far_min_sinks]]

set bands [sram_bands $sram_master]
set leaf_nets [concat $leaf_nets [split_clock_bands $leaf_nets $bands $band_cell $band_min_sinks]]

# The tree builder moves a clock gate to the centre of its registers,
# which put one over an SRAM and others 400 to 550 um from their enable
# logic. The gates and the band buffers are held where they stand while
# the trees are built.
set held_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*gcp_* $master] || [string match clk_band* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend held_cells $inst
    }
}

# Dummy loads are left out, because they draw clock power and the
# subtree balance below evens the insertion with buffers
clock_tree_synthesis \
    -clk_nets                       [join $leaf_nets] \
    -buf_list                       $cts_buffers \
    -root_buf                       $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size           $cts_cluster_size \
    -sink_clustering_max_diameter   $cts_cluster_span \
    -distance_between_buffers       $cts_buffer_step \
    -apply_ndr                      none \
    -dont_use_dummy_load \
    -repair_clock_nets

foreach inst $held_cells {
    $inst setPlacementStatus PLACED
}

# The tree builder takes a far group's feed as one more sink of the
# gate's net and puts two levels of its tree in front of it. The feed
# is moved back onto the gate's output, and buffers left driving
# nothing are removed.
set far_unused 0
dict for {gate feeds} $far_feeds {
    set gate_net [[[$block findInst $gate] findITerm GCLK] getNet]
    foreach feed $feeds {
        set feed_input [[$block findInst $feed] findITerm A]
        set old_net [$feed_input getNet]
        if {$old_net eq $gate_net} {
            continue
        }
        $feed_input disconnect
        $feed_input connect $gate_net
        while {$old_net ne "NULL" && [$old_net getITermCount] == 1} {
            set driver [$old_net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set driver_inst [$driver getInst]
            set next_net [[$driver_inst findITerm A] getNet]
            odb::dbInst_destroy $driver_inst
            odb::dbNet_destroy $old_net
            incr far_unused
            set old_net $next_net
        }
    }
}
puts "far group: feeds on their gates, $far_unused tree buffers removed"

# ------------------------------------------------------------------
# Leaf drivers
# ------------------------------------------------------------------

# The tree builder drives every leaf cluster with a buf_8, whose own
# internal power is about three times a buf_4's. A buf_8 that drives
# registers and gates alone, at most eight of them within a 150 um
# box, becomes a buf_4, and the slew repair and subtree balance below
# see the smaller driver. Nets with an SRAM clock pin keep their buf_8.
set leaf_cell     sg13g2_buf_4
set leaf_fanout   8
set leaf_span     150.0
set leaf_master   [[ord::get_db] findMaster $leaf_cell]
set leaf_dbu      [$block getDbUnitsPerMicron]
set leaf_count    0
foreach inst [$block getInsts] {
    if {![string match clk* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_8"} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    set plain 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load_master [[$iterm getInst] getMaster]
        if {[$load_master isBlock] || [string match sg13g2_buf_* [$load_master getName]] ||
            [string match sg13g2_inv_* [$load_master getName]]} {
            set plain 0
            break
        }
        lappend loads $iterm
    }
    if {!$plain || [llength $loads] == 0 || [llength $loads] > $leaf_fanout} {
        continue
    }
    set box [odb::Rect]
    $box mergeInit
    foreach iterm [concat $loads [list [$inst findITerm X]]] {
        lassign [$iterm getAvgXY] found x y
        $box merge [odb::Rect [list $x $y $x $y]]
    }
    if {([$box dx] + [$box dy]) > $leaf_span * $leaf_dbu} {
        continue
    }
    $inst swapMaster $leaf_master
    incr leaf_count
}
puts "clock leaves: $leaf_count drivers at $leaf_cell"

# Double width and spacing on the ribs
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
detailed_placement

# ------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------

# The SDC drops its pre-tree latency estimates once the tree is built
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Clock fanout
# ------------------------------------------------------------------

# The tree builder leaves up to 16 loads on the first buffer of some
# small trees, against the Liberty fanout limit of 8. Such loads are
# split by position among new buffers of eight loads each.
set clock_fanout_limit 8
set clock_split_cell   sg13g2_buf_8

proc split_clock_fanout {limit cell} {
    set splits 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                set box [[$iterm getInst] getBBox]
                lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$box xMin] [$box yMin]]
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set groups [expr {int(ceil([llength $loads] / double($limit)))}]
        set loads  [lsort -integer -index 1 $loads]
        for {set group 0} {$group < $groups} {incr group} {
            set first [expr {$group * [llength $loads] / $groups}]
            set last  [expr {($group + 1) * [llength $loads] / $groups - 1}]
            set members [lrange $loads $first $last]
            set x 0
            set y 0
            foreach member $members {
                set x [expr {$x + [lindex $member 1]}]
                set y [expr {$y + [lindex $member 2]}]
            }
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            insert_buffer -load_pins [lmap member $members {lindex $member 0}] -buffer_cell $cell \
                -location [list [expr {$x / [llength $members] / double($dbu)}] [expr {$y / [llength $members] / double($dbu)}]] \
                -buffer_name clk_split -net_name clk_split_net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        [$output getNet] setSigType CLOCK
                    }
                }
            }
        }
        incr splits
    }
    return $splits
}

puts "clock fanout: [split_clock_fanout $clock_fanout_limit $clock_split_cell] nets split"

# ------------------------------------------------------------------
# Clock-pin slew
# ------------------------------------------------------------------

# Sign-off holds the slew at every clock pin to 150 ps at the typical
# corner. The tree builder ends some sparse trees in leaf nets that
# span 900 to 1,300 um, and their far registers saw up to 265 ps at
# typical on the routed layout. The tree is estimated here on Metal3,
# nearer the layers that the router gives leaf nets than the Metal5 of
# the tree builder. Every input pin of a clock
# net (register, gate or tree buffer) whose slew at slow exceeds the
# limit, and above its driver's own slew by more than clock_slew_wire,
# so that the net's wire and not the driver's input makes it slow, is
# grouped with the others of its net in a grid square, and
# each group gets a buffer: at its centre when it is near the driver,
# else halfway along, so that a long wire is cut a round at a time.
# The root, ribs and divider nets of the trunk are left as built, and
# so is a net whose driver the timer gives no slew: the tree builder's
# first buffers behind a clock gate read 0 ns there, and a buffer in
# front of their loads changed nothing in eight rounds. A buffer whose
# own slew is near the limit is sized up instead.
set clock_slew_limit  0.13
set clock_slew_wire   0.02
set clock_slew_cell   sg13g2_buf_8
set clock_slew_grid   150
set clock_slew_rounds 8

proc repair_clock_slew {limit wire_slew cell grid skip} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set step  [expr {$grid * $dbu}]
    set inserted {}
    set resized {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || $driver eq "NULL" ||
            [dict exists $skip [$net getName]]} {
            continue
        }
        set groups [dict create]
        set source [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set source_slew [get_property $source slew_max]
        if {$source_slew == 0.0} {
            continue
        }

        # A driver near the limit on its own is sized up first, since a
        # buffer in front of its loads leaves it the same wire to drive.
        # The sizes change after the round's insertions, because a buffer
        # inserted after a size change in one round stops the estimator
        # with EST-0104.
        set master [[$driver getInst] getMaster]
        if {$source_slew > $limit - $wire_slew && [regexp {^sg13g2_buf_([1248])$} [$master getName] match size]} {
            set larger sg13g2_buf_[expr {2 * $size}]
            lappend resized [list [[$driver getInst] getName] $larger]
            lappend inserted [format "%s sized to %s (%.3f ns)" [[$driver getInst] getName] $larger $source_slew]
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [get_property $pin slew_max]
            if {$slew <= $limit || $slew < $source_slew + $wire_slew} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            set key "[expr {[$box xMin] / $step}],[expr {[$box yMin] / $step}]"
            dict lappend groups $key [list [get_full_name $pin] [$box xMin] [$box yMin] $iterm $slew $source_slew]
        }
        set origin [[$driver getInst] getBBox]
        dict for {key members} $groups {
            set x 0
            set y 0
            foreach member $members {
                set x [expr {$x + [lindex $member 1]}]
                set y [expr {$y + [lindex $member 2]}]
            }
            set x [expr {$x / [llength $members]}]
            set y [expr {$y / [llength $members]}]
            if {abs($x - [$origin xMin]) + abs($y - [$origin yMin]) > 2 * $step} {
                set x [expr {($x + [$origin xMin]) / 2}]
                set y [expr {($y + [$origin yMin]) / 2}]
            }
            insert_buffer -load_pins [lmap member $members {lindex $member 0}] -buffer_cell $cell \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clk_slew -net_name clk_slew_net
            [[lindex $members 0 3] getNet] setSigType CLOCK
            lappend inserted [format "%s %.3f ns (driver %.3f ns)" {*}[lindex $members 0 0] {*}[lrange [lindex $members 0] 4 5]]
        }
    }
    foreach resize $resized {
        replace_cell [get_cells [lindex $resize 0]] [lindex $resize 1]
    }
    return $inserted
}

set slew_skip [dict create]
foreach net [concat [list $root_net] $trunk_nets $divider_nets] {
    dict set slew_skip [$net getName] 1
}
set_wire_rc -clock -layer Metal3
for {set round 0} {$round < $clock_slew_rounds} {incr round} {
    estimate_parasitics -placement
    set inserted [repair_clock_slew $clock_slew_limit $clock_slew_wire $clock_slew_cell $clock_slew_grid $slew_skip]
    puts "clock slew: round $round, [llength $inserted] buffers"
    if {[llength $inserted] == 0} {
        break
    }
}
if {[llength $inserted] > 0} {
    error "clock slew: pins above $clock_slew_limit ns remain after $clock_slew_rounds rounds: [join $inserted {, }]"
}
set_wire_rc -clock -layer Metal5

# ------------------------------------------------------------------
# Subtree balance
# ------------------------------------------------------------------

# The leaves below each tap and each clock gate are built alone and end
# at different depths. Buffers go in front of the early subtrees, a
# round at a time, until each one's latest register is within one step
# of the latest of all. A gate is balanced on its own, not with its
# tap, because the bus gates drive 17 registers and the engine gates
# 64, and their trees differ by a level. SRAMs are held a set lead
# ahead of the registers, because their read path is the longest in
# the design and their write pins need hold, and both gain from an
# early clock. A lead of 0.15 ns left an SRAM clock 0.10 ns after the
# engine register that launches its write data at fast, and 0.031 ns of
# hold against the macro's 0.35 ns. With 0.30 ns, before the band
# split, the routed far-bank capture registers saw their SRAM's clock
# 0.24 ns after their own at slow and the read path missed by 0.12 ns;
# a lead of 0.55 ns closed it, but the SRAMs then came 0.85 ns before
# the latest register, over the 0.6 ns skew limit. With the band split
# the lead is 0.30 ns again: at global route the far-bank read path
# kept 0.08 ns at slow, and what it lacks after routing is left to the
# ECO stage's setup repair. Only the write and address setup lose by an
# early SRAM clock, and they have 5 ns. With the capture registers beside
# their macros (specification section 10.2) the read path kept 0.625 ns
# after detailed routing, but an SRAM took a buffer only once it stood
# more than a lead and a step ahead, and channel 1's south macros came
# 0.57 ns before the latest register at this stage's estimate and
# 0.66 ns after routing, over the 0.6 ns skew limit that counts their
# clock pins. The lead is now 0.20 ns, and an SRAM takes a buffer once it
# stands more than half a step past it: on the same placement the skew
# check read 0.443 ns at this stage and 0.490 ns on the detailed route,
# and the worst SRAM read slack at global route was 0.598 ns.
set balance_cell   sg13g2_buf_4
set balance_step   0.12
set balance_rounds 24
set sram_lead      0.20

proc clock_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_inv_* $master] || [string match sg13g2_*gcp_* $master]} {
                continue
            }
            if {[string match sg13g2_buf_* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
                continue
            }
            lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $sinks
}

proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

# Register taps by their input, clock gates by their clock pin
set subtrees    {}
set sram_clocks {}
foreach net $tap_nets {
    set registers {}
    foreach pin [clock_sinks $net] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
            lappend sram_clocks $pin
        } else {
            lappend registers $pin
        }
    }
    # A tap that drives SRAMs alone has no register to balance
    if {[llength $registers] > 0} {
        lappend subtrees [list [get_pins "[[[$net getFirstOutput] getInst] getName]/A"] $registers]
    }
}
foreach net $gate_tap_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match sg13g2_*gcp_* [[$inst getMaster] getName]]} {
            continue
        }
        set gate_net  [[$inst findITerm GCLK] getNet]
        set registers [clock_sinks $gate_net]
        if {[dict exists $far_feeds [$inst getName]]} {
            # The near registers and each far group are balanced apart
            set feeds [dict get $far_feeds [$inst getName]]
            set far_pins [dict create]
            foreach feed $feeds {
                set feed_inst [$block findInst $feed]
                set far_registers [clock_sinks [[$feed_inst findITerm X] getNet]]
                foreach pin $far_registers {
                    dict set far_pins [get_full_name $pin] 1
                }
                lappend subtrees [list [get_pins "$feed/A"] $far_registers]
            }
            set near_inputs {}
            foreach load [$gate_net getITerms] {
                if {![$load isOutputSignal] && [[$load getInst] getName] ni $feeds} {
                    lappend near_inputs [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                }
            }
            set near_registers {}
            foreach pin $registers {
                if {![dict exists $far_pins [get_full_name $pin]]} {
                    lappend near_registers $pin
                }
            }
            lappend subtrees [list $near_inputs $near_registers]
        } elseif {[llength $registers] > 0} {
            lappend subtrees [list [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $registers]
        }
    }
}
puts "subtree balance: [llength $subtrees] subtrees, [llength $sram_clocks] SRAMs"

# The balance estimates clock wires with the platform's clock RC, as the
# insertion check does. On Metal5 the registers spread 0.18 ns and the
# check then read 0.38 ns on the same tree, because the leaf nets and
# the long nets behind gates are slower than Metal5.
load_corner_rc $platform_dir/setRC.tcl
set padding 0
for {set round 0} {$round < $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set latest {}
    foreach subtree $subtrees {
        lappend latest [latest_arrival [lindex $subtree 1]]
    }
    set target [tcl::mathfunc::max {*}$latest]
    set inserted 0
    foreach subtree $subtrees arrival $latest {
        if {$target - $arrival > $balance_step} {
            insert_buffer -load_pins [lindex $subtree 0] -buffer_cell $balance_cell \
                -buffer_name clk_core_balance -net_name clk_core_balance_net
            incr inserted
        }
    }
    puts [format "subtree balance: round %d, latest %.3f ns, earliest subtree %.3f ns, %d buffers" \
        $round $target [tcl::mathfunc::min {*}$latest] $inserted]
    incr padding $inserted
    if {$inserted == 0} {
        break
    }
}

# The SRAMs follow once the registers are done, because an SRAM behind a
# tap that is still being padded took the tap's buffers and its own in
# the same rounds, and ended 0.4 ns after the latest register
for {set round 0} {$round < $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set inserted 0
    foreach pin $sram_clocks {
        if {$target - [latest_arrival [list $pin]] > $sram_lead + $balance_step / 2} {
            insert_buffer -load_pins $pin -buffer_cell $balance_cell \
                -buffer_name clk_core_balance -net_name clk_core_balance_net
            incr inserted
        }
    }
    puts [format "subtree balance: SRAM round %d, %d buffers" $round $inserted]
    incr padding $inserted
    if {$inserted == 0} {
        break
    }
}
puts "subtree balance: $padding buffers in all"
set_wire_rc -clock -layer Metal5

# ------------------------------------------------------------------
# Port register balance
# ------------------------------------------------------------------

# Sign-off holds the registers on each clock's port paths within 500 ps
# of the mean arrival at all registers of that clock. These are the
# capture registers of the data inputs, the launch registers of the
# outputs and the forwarded-clock dividers, whose falling-edge latency
# counts from the half period. A port register of a pad-rooted clock
# that comes later than the window, behind a clock gate or inverter,
# has that cell fed from the pad's net instead. Each port register, or
# the clock gate in front of it, that is early then gets buffers until
# it is within the window of the mean. Balanced to the latest port
# register instead, the ADC capture registers were pushed 0.8 ns past
# the mean and broke input hold.
set port_window  0.20
set port_rounds  12
set data_inputs  [get_ports {adc0_d[*] adc1_d[*] spi_mosi spi_cs_n}]
set divider_ports {out0_clk out1_clk pulse_clk}

proc clock_entry {pin} {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_*gcp_* $master]} {
            set gate [$driver getInst]
            return [get_pins "[$gate getName]/[[[$gate findITerm CLK] getMTerm] getName]"]
        }
        if {![string match sg13g2_buf_* $master]} {
            break
        }
        set iterm [[$driver getInst] findITerm A]
    }
    return $pin
}

proc port_registers {data_inputs divider_ports} {
    set block [ord::get_db_block]
    set registers [dict create]
    foreach end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set cell [lindex [get_cells -of_objects [$end pin]] 0]
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                dict set registers [get_full_name $pin] [list $pin 0]
            }
        }
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        foreach pin [[$end path] pins] {
            if {[get_property $pin is_register_clock]} {
                dict set registers [get_full_name $pin] [list $pin 0]
            }
        }
    }
    foreach port $divider_ports {
        set net [[$block findBTerm $port] getNet]
        foreach iterm [$net getITerms] {
            set core_pin [[$iterm getInst] findITerm c2p]
            if {$core_pin eq "NULL"} {
                continue
            }
            set driver [[$core_pin getNet] getFirstOutput]
            while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
            }
            set flop [$driver getInst]
            set pin [get_pins "[$flop getName]/CLK"]
            dict set registers [get_full_name $pin] [list $pin 1]
        }
    }
    return $registers
}

proc clock_mean {clock} {
    set half  [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set total 0.0
    set count 0
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock [get_clocks $clock] -clock_pins] {
            if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            set total [expr {$total + $arrival - ($edge eq "fall" ? $half : 0.0)}]
            incr count
        }
    }
    if {$count == 0} {
        error "port balance: no register of $clock"
    }
    return [expr {$total / $count}]
}

proc member_latency {member half} {
    lassign $member entry_pin pin inverted
    return [expr {[get_property $pin arrival_max_rise] - ($inverted ? $half : 0.0)}]
}

# The gate or inverter that a register's clock passes last, with its
# clock input, found by walking back through buffers
proc clock_entry_cell {pin} {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*gcp_* $master]} {
            return [$inst findITerm CLK]
        }
        if {[string match sg13g2_inv_* $master]} {
            return [$inst findITerm A]
        }
        if {![string match sg13g2_buf_* $master]} {
            return NULL
        }
        set iterm [$inst findITerm A]
    }
    return NULL
}

# Feeds a clock input from a buffer of its own at the clock pad, and
# removes the tree buffers that drove only that input. Hung on the pad's
# net directly, a divider 1,500 um away slowed the whole ADC tree by
# 0.4 ns.
proc pad_entry_net {clock pad} {
    set block [ord::get_db_block]
    set name  clk_port_entry_$clock
    set net   [$block findNet ${name}_net]
    if {$net ne "NULL"} {
        return $net
    }
    set core   [$block getCoreArea]
    set box    [$pad getBBox]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set buffer [odb::dbInst_create $block $master $name]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$pad findITerm p2c] getNet]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach supply {VDD VSS} {
        [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    return $net
}

proc move_to_entry {iterm entry_net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $entry_net
    while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set driver [$old getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set buffer [$driver getInst]
        set next [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
        set old $next
    }
}

set pad_clocks [dict create clk_adc adc_clk clk_spi spi_sclk]
set registers [port_registers $data_inputs $divider_ports]
set port_groups [dict create]
dict for {name entry} $registers {
    lassign $entry pin inverted
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set entry_pin [clock_entry $pin]
    dict lappend port_groups $clock [list $entry_pin $pin $inverted]
}

# Early entries for late port registers
estimate_parasitics -placement
dict for {clock members} $port_groups {
    if {![dict exists $pad_clocks $clock]} {
        continue
    }
    set half  [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set mean  [clock_mean $clock]
    set pad   [$block findInst u_pad_[dict get $pad_clocks $clock]]
    set moved {}
    set fixed 0
    foreach member $members {
        if {[member_latency $member $half] <= $mean + $port_window} {
            continue
        }
        set entry [clock_entry_cell [lindex $member 1]]
        if {$entry eq "NULL"} {
            incr fixed
            continue
        }
        set key [[$entry getInst] getName]
        if {[lsearch -exact $moved $key] < 0} {
            move_to_entry $entry [pad_entry_net $clock $pad]
            lappend moved $key
        }
    }
    puts [format "port balance: %s mean %.3f ns, %d entries fed from the pad (%s), %d late registers with no gate or inverter in front" \
        $clock $mean [llength $moved] [join $moved " "] $fixed]
}

# Early port registers
dict for {clock members} $port_groups {
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    for {set round 0} {$round < $port_rounds} {incr round} {
        estimate_parasitics -placement
        set mean [clock_mean $clock]
        set latest [dict create]
        foreach member $members {
            set latency [member_latency $member $half]
            set key [get_full_name [lindex $member 0]]
            if {![dict exists $latest $key] || [dict get $latest $key] < $latency} {
                dict set latest $key $latency
            }
        }
        set inserted 0
        foreach member $members {
            set key [get_full_name [lindex $member 0]]
            if {[dict exists $latest $key] && $mean - [dict get $latest $key] > $port_window} {
                insert_buffer -load_pins [lindex $member 0] -buffer_cell $balance_cell \
                    -buffer_name clk_port_balance -net_name clk_port_balance_net
                dict unset latest $key
                incr inserted
            }
        }
        set values [dict values $latest]
        puts [format "port balance: %s round %d, %d registers, mean %.3f ns, port registers %.3f to %.3f ns, %d buffers" \
            $clock $round [llength $members] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $inserted]
        if {$inserted == 0} {
            break
        }
    }
}

detailed_placement
estimate_parasitics -placement

report_clock_skew -setup > $reports_dir/4_cts_skew.rpt
report_corner_slack $reports_dir/4_cts_pre_repair_timing.rpt

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# Setup first, then hold at both corners. SRAM write data and address
# need about 1 ns of hold, which takes delay cells in front of the pins.
# Sizing is free to change a cell's footprint, because detailed
# placement follows. Matched footprints left a buf_1 driving a CORDIC
# direction net, 2 ns on the worst core path.
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes \
    -skip_last_gasp -verbose

remove_rebuffer_chains

# Hold on the bus and gate pins is left out of this session. With both
# corners loaded, a forwarded clock takes the slow corner's latency up
# to its divider at the fast corner too, and shows misses of several
# nanoseconds that one corner at a time does not have.
set_false_path -hold -to [get_ports {out0_d[*] out0_valid out1_d[*] out1_valid pulse_gate[*]}]
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
check_placement -verbose
global_connect
check_supplies $reports_dir/4_cts_supplies.rpt

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_corner_slack  $reports_dir/4_cts_timing.rpt
report_group_slack   $reports_dir/4_cts_groups.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 > $reports_dir/4_cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports_dir/4_cts_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 > $reports_dir/4_cts_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/4_cts_drv.rpt
report_design_area
tee -quiet -file $reports_dir/4_cts_cells.rpt {report_cell_usage}

write_db $build_dir/4_1_cts.odb
