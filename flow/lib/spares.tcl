# ------------------------------------------------------------------
# spares.tcl : spare cell groups for metal-only changes
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Floorplan bands
# ------------------------------------------------------------------

# Bands as {name x0 y0 x1 y1} in database units, searched in order. The
# strips beside the SRAM field run the full height of the core, the
# free bands between the SRAM rows span the field, and the gap between
# the columns takes what the rows leave of it.
proc floorplan_band_boxes {} {
    global core_origin macro_columns macro_rows macro_halo row_height sram_master floorplan_bands
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set core   [$block getCoreArea]
    set master [[ord::get_db] findMaster $sram_master]
    if {$master eq "NULL"} {
        error "spares: no master $sram_master"
    }
    set width  [$master getWidth]
    set height [$master getHeight]
    lassign $core_origin origin_x origin_y
    set x0 [expr {round($origin_x * $dbu)}]
    set y0 [expr {round($origin_y * $dbu)}]

    set columns [lsort -integer [lmap {kind x} $macro_columns {expr {$x0 + round($x * $dbu)}}]]
    set field_x0 [lindex $columns 0]
    set field_x1 [expr {[lindex $columns end] + $width}]
    set gap_x0   [expr {[lindex $columns 0] + $width}]
    set gap_x1   [lindex $columns end]

    set spans {}
    foreach row $macro_rows {
        set y [expr {$y0 + round([lindex $row 2] * $dbu)}]
        lappend spans [list $y [expr {$y + $height}]]
    }
    set least [expr {round((2 * $macro_halo + $row_height) * $dbu)}]
    set free {}
    set edge [$core yMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span bottom top
        if {$bottom - $edge >= $least} {
            lappend free [list $edge $bottom]
        }
        set edge [expr {max($edge, $top)}]
    }
    if {[$core yMax] - $edge >= $least} {
        lappend free [list $edge [$core yMax]]
    }
    if {[llength $free] != [llength $floorplan_bands]} {
        error "spares: [llength $free] free bands between the SRAM rows, floorplan_bands names [llength $floorplan_bands]"
    }

    set boxes [list \
        [list west_strip [$core xMin] [$core yMin] $field_x0    [$core yMax]] \
        [list east_strip $field_x1    [$core yMin] [$core xMax] [$core yMax]]]
    foreach name $floorplan_bands span $free {
        lappend boxes [list $name $field_x0 [lindex $span 0] $field_x1 [lindex $span 1]]
    }
    lappend boxes [list gap        $gap_x0   [$core yMin] $gap_x1   [$core yMax]]
    lappend boxes [list macro_rows $field_x0 [$core yMin] $field_x1 [$core yMax]]
    return $boxes
}

proc band_at {boxes x y} {
    foreach box $boxes {
        lassign $box name x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return outside
}

# ------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Any standard cell of the design's own logic, spares and physical
# cells left out
proc is_logic_cell {inst} {
    if {[string match spare_* [$inst getName]]} {
        return 0
    }
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type eq "CORE_SPACER"} {
        return 0
    }
    set name [$master getName]
    foreach pattern {*tap* *tie* *fill* *Fill* *decap* *antenna*} {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

proc register_clock {inst} {
    if {[string match sg13g2_*gcp_* [[$inst getMaster] getName]]} {
        return NULL
    }
    foreach pin {CLK GATE GATE_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# ------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------

# Spare groups by a greedy cover of the placed registers. Of the free
# candidate sites, the one that covers most registers not yet covered
# is taken, until every register is covered. Given a list of register
# names in only, the pass covers those registers alone, from the free
# site nearest to each, within spare_reach; it numbers its groups after
# the ones already placed and adds none to bare bands.
proc insert_spare_cells {report_file {only {}}} {
    global spare_reach spare_cover spare_site_pitch spare_group_width spare_set spare_flop \
        spare_set_registers spare_max_sets spare_blocked_bands spare_keepout_margin tie_hi_cell tie_lo_cell tie_max_fanout \
        macro_halo row_height
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set boxes [floorplan_band_boxes]
    set reach [expr {$spare_reach * $dbu}]
    set cover [expr {$spare_cover * $dbu}]
    set bin   [expr {round($reach)}]
    set adding [expr {[llength $only] > 0}]
    set wanted [dict create]
    foreach name $only {
        dict set wanted $name 1
    }
    if {$adding} {
        set cover $reach
    }

    # Registers, clock domains and logic by band
    set register_x      {}
    set register_y      {}
    set register_domain {}
    set roots  [dict create]
    set logic  [dict create]
    set cells  0
    foreach inst [$block getInsts] {
        if {![is_logic_cell $inst]} {
            continue
        }
        incr cells
        lassign [cell_centre $inst] x y
        set band [band_at $boxes $x $y]
        if {![dict exists $logic $band]} {
            dict set logic $band [list 0 0.0 0.0]
        }
        lassign [dict get $logic $band] count sum_x sum_y
        dict set logic $band [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]

        set clock [register_clock $inst]
        if {$clock eq "NULL" || ($adding && ![dict exists $wanted [$inst getName]])} {
            continue
        }
        lassign [clock_source $clock] source inversions root
        set domain {}
        if {[string match u_pad_* $source] && $root ne "NULL"} {
            set domain [string range $source 6 end]
            dict set roots $domain $root
        }
        lappend register_x $x
        lappend register_y $y
        lappend register_domain $domain
    }
    set registers [llength $register_x]
    if {$registers == 0} {
        error "spares: no registers placed"
    }
    array set binned {}
    for {set r 0} {$r < $registers} {incr r} {
        lappend binned([expr {[lindex $register_x $r] / $bin}],[expr {[lindex $register_y $r] / $bin}]) $r
    }

    # Free candidate sites
    set group_width  [expr {round($spare_group_width * $dbu)}]
    set group_height [expr {round(6 * $row_height * $dbu)}]
    set margin       [expr {round($spare_keepout_margin * $dbu)}]
    set keepouts {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set halo [expr {round($macro_halo * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set box [$inst getBBox]
            lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set pitch [expr {round($spare_site_pitch * $dbu)}]
    set site_x    {}
    set site_y    {}
    set site_band {}
    for {set y [expr {[$core yMin] + $group_height / 2}]} {$y + $group_height / 2 <= [$core yMax]} {incr y $pitch} {
        for {set x [expr {[$core xMin] + $group_width / 2}]} {$x + $group_width / 2 <= [$core xMax]} {incr x $pitch} {
            set x0 [expr {$x - $group_width / 2 - $margin}]
            set y0 [expr {$y - $group_height / 2 - $margin}]
            set x1 [expr {$x + $group_width / 2 + $margin}]
            set y1 [expr {$y + $group_height / 2 + $margin}]
            set free 1
            foreach keepout $keepouts {
                lassign $keepout kx0 ky0 kx1 ky1
                if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
                    set free 0
                    break
                }
            }
            set band [band_at $boxes $x $y]
            if {$free && $band ne "macro_rows" && $band ne "outside"} {
                lappend site_x $x
                lappend site_y $y
                lappend site_band $band
            }
        }
    }
    set sites [llength $site_x]

    # Adding to placed groups: only the free site nearest to each
    # register stays a candidate
    if {$adding} {
        set nearest_sites {}
        for {set r 0} {$r < $registers} {incr r} {
            set rx [lindex $register_x $r]
            set ry [lindex $register_y $r]
            set best -1
            for {set s 0} {$s < $sites} {incr s} {
                set distance [expr {hypot([lindex $site_x $s] - $rx, [lindex $site_y $s] - $ry)}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $s
                    set best_distance $distance
                }
            }
            if {$best >= 0 && [lsearch -exact -integer $nearest_sites $best] < 0} {
                lappend nearest_sites $best
            }
        }
        set site_x    [lmap s $nearest_sites {lindex $site_x $s}]
        set site_y    [lmap s $nearest_sites {lindex $site_y $s}]
        set site_band [lmap s $nearest_sites {lindex $site_band $s}]
        set sites     [llength $site_x]
    }

    # Registers each site covers
    set cover2 [expr {$cover * $cover}]
    array set covers   {}
    array set sites_of {}
    set score {}
    for {set s 0} {$s < $sites} {incr s} {
        set x [lindex $site_x $s]
        set y [lindex $site_y $s]
        set bx [expr {$x / $bin}]
        set by [expr {$y / $bin}]
        set covered_here {}
        for {set i -1} {$i <= 1} {incr i} {
            for {set j -1} {$j <= 1} {incr j} {
                set key [expr {$bx + $i}],[expr {$by + $j}]
                if {![info exists binned($key)]} {
                    continue
                }
                foreach r $binned($key) {
                    set dx [expr {[lindex $register_x $r] - $x}]
                    set dy [expr {[lindex $register_y $r] - $y}]
                    if {$dx * $dx + $dy * $dy <= $cover2} {
                        lappend covered_here $r
                        lappend sites_of($r) $s
                    }
                }
            }
        }
        set covers($s) $covered_here
        lappend score [llength $covered_here]
    }

    # Greedy cover
    array set covered {}
    set left    $registers
    set chosen  {}
    set served  [dict create]
    while {$left > 0} {
        set best -1
        set best_score 0
        set s 0
        foreach value $score {
            if {$value > $best_score} {
                set best $s
                set best_score $value
            }
            incr s
        }
        if {$best < 0} {
            break
        }
        lappend chosen $best
        set count 0
        foreach r $covers($best) {
            if {[info exists covered($r)]} {
                continue
            }
            set covered($r) $best
            incr count
            incr left -1
            foreach other $sites_of($r) {
                lset score $other [expr {[lindex $score $other] - 1}]
            }
        }
        dict set served $best $count
    }
    set uncovered $left

    # Redundant groups, the last taken first
    array set cover_count {}
    foreach s $chosen {
        foreach r $covers($s) {
            incr cover_count($r)
        }
    }
    set kept {}
    foreach s [lreverse $chosen] {
        set needed 0
        foreach r $covers($s) {
            if {$cover_count($r) < 2} {
                set needed 1
                break
            }
        }
        if {$needed} {
            lappend kept $s
        } else {
            foreach r $covers($s) {
                incr cover_count($r) -1
            }
        }
    }
    set chosen [lreverse $kept]
    set served [dict create]
    foreach s $chosen {
        dict set served $s 0
        set taken($s) 1
    }
    for {set r 0} {$r < $registers} {incr r} {
        if {![info exists sites_of($r)]} {
            continue
        }
        set nearest -1
        foreach s $sites_of($r) {
            if {![info exists taken($s)]} {
                continue
            }
            set distance [expr {hypot([lindex $site_x $s] - [lindex $register_x $r], [lindex $site_y $s] - [lindex $register_y $r])}]
            if {$nearest < 0 || $distance < $nearest_distance} {
                set nearest $s
                set nearest_distance $distance
            }
        }
        if {$nearest >= 0} {
            dict incr served $nearest
        }
    }

    # Every band with a free site gets a group, even one without logic,
    # because placement repair moves cells into bands that global
    # placement left empty
    set group_bands [lmap s $chosen {lindex $site_band $s}]
    set bare_bands {}
    foreach box $boxes {
        if {$adding} {
            break
        }
        lassign $box band bx0 by0 bx1 by1
        if {[lsearch -exact $group_bands $band] >= 0 || $band eq "macro_rows"} {
            continue
        }
        if {[dict exists $logic $band]} {
            lassign [dict get $logic $band] count sum_x sum_y
            set cx [expr {$sum_x / $count}]
            set cy [expr {$sum_y / $count}]
        } else {
            set count 0
            set cx [expr {($bx0 + $bx1) / 2.0}]
            set cy [expr {($by0 + $by1) / 2.0}]
        }
        set best -1
        set best_distance 0
        for {set s 0} {$s < $sites} {incr s} {
            if {[lindex $site_band $s] ne $band} {
                continue
            }
            set distance [expr {hypot([lindex $site_x $s] - $cx, [lindex $site_y $s] - $cy)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $s
                set best_distance $distance
            }
        }
        if {$best < 0} {
            if {$count > 0 && [lsearch -exact $spare_blocked_bands $band] >= 0} {
                puts "spares: blocked band $band holds $count logic cells and takes no group"
            } elseif {$count > 0} {
                lappend bare_bands $band
                puts "spares: band $band holds $count logic cells and no free site"
            }
            continue
        }
        lappend chosen $best
        dict set served $best 0
        lappend group_bands $band
    }

    # Groups
    set reach2    [expr {$reach * $reach}]
    set site      [[lindex [$block getRows] 0] getSite]
    set step_x    [$site getWidth]
    set step_y    [$site getHeight]
    set lo_master [$db findMaster [lindex $tie_lo_cell 0]]
    set hi_master [$db findMaster [lindex $tie_hi_cell 0]]
    set by_type   [dict create]
    set by_band   [dict create]
    set group_lines {}
    set group 0
    if {$adding} {
        foreach inst [$block getInsts] {
            if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> number]} {
                set group [expr {max($group, [scan $number %d] + 1)}]
            }
        }
    }
    set first_group $group
    set power  [$block findNet VDD]
    set ground [$block findNet VSS]
    if {$power eq "NULL" || $ground eq "NULL"} {
        error "spares: no VDD or VSS net"
    }
    foreach s $chosen {
        set x    [lindex $site_x $s]
        set y    [lindex $site_y $s]
        set band [lindex $site_band $s]
        set prefix [format "spare_g%03d" $group]

        # Domains with registers in reach
        set domains {}
        set bx [expr {$x / $bin}]
        set by [expr {$y / $bin}]
        for {set i -1} {$i <= 1} {incr i} {
            for {set j -1} {$j <= 1} {incr j} {
                set key [expr {$bx + $i}],[expr {$by + $j}]
                if {![info exists binned($key)]} {
                    continue
                }
                foreach r $binned($key) {
                    set domain [lindex $register_domain $r]
                    if {$domain eq "" || [lsearch -exact $domains $domain] >= 0} {
                        continue
                    }
                    set dx [expr {[lindex $register_x $r] - $x}]
                    set dy [expr {[lindex $register_y $r] - $y}]
                    if {$dx * $dx + $dy * $dy <= $reach2} {
                        lappend domains $domain
                    }
                }
            }
        }
        set domains [lsort $domains]

        set sets [expr {min($spare_max_sets, 1 + [dict get $served $s] / $spare_set_registers)}]
        set members {}
        foreach domain $domains {
            lappend members [list $spare_flop flop_$domain $domain]
        }
        for {set k 0} {$k < $sets} {incr k} {
            foreach {master_name copies} $spare_set {
                regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1} kind
                for {set c 0} {$c < $copies} {incr c} {
                    lappend members [list $master_name $kind {}]
                }
            }
        }

        # Cells and their tied inputs
        set instances {}
        set low_pins  {}
        set high_pins {}
        set numbers [dict create]
        foreach member $members {
            lassign $member master_name kind domain
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
            dict set numbers $kind [expr {$number + 1}]
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
            lappend instances $inst
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [$mterm getName]
                set iterm [$inst findITerm $pin]
                if {$domain ne "" && $pin eq "CLK"} {
                    $iterm connect [dict get $roots $domain]
                } elseif {$domain ne "" && $pin eq "RESET_B"} {
                    lappend high_pins $iterm
                } else {
                    lappend low_pins $iterm
                }
            }
            dict incr by_type $master_name
        }
        set ties {}
        foreach {pins master pin_name level} [list \
            $low_pins  $lo_master [lindex $tie_lo_cell 1] lo \
            $high_pins $hi_master [lindex $tie_hi_cell 1] hi] {
            for {set first 0} {$first < [llength $pins]} {incr first $tie_max_fanout} {
                set number [expr {$first / $tie_max_fanout}]
                set tie [odb::dbInst_create $block $master ${prefix}_tie${level}_$number]
                set net [odb::dbNet_create $block ${prefix}_${level}_$number]
                [$tie findITerm $pin_name] connect $net
                foreach iterm [lrange $pins $first [expr {$first + $tie_max_fanout - 1}]] {
                    $iterm connect $net
                }
                $net setDoNotTouch 1
                lappend ties $tie
                dict incr by_type [$master getName]
            }
        }

        # Supplies are joined here, because global_connect passes over
        # dont_touch cells
        foreach inst [concat $instances $ties] {
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type eq "POWER"} {
                    $iterm connect $power
                } elseif {$type eq "GROUND"} {
                    $iterm connect $ground
                }
            }
        }

        # Rows from the group's lower left corner
        set left_x   [expr {[$core xMin] + (($x - $group_width / 2 - [$core xMin]) / $step_x) * $step_x}]
        set row_y    [expr {[$core yMin] + (($y - $group_height / 2 - [$core yMin]) / $step_y) * $step_y}]
        set cursor   $left_x
        foreach inst [concat $instances $ties] {
            set width [[$inst getMaster] getWidth]
            if {$cursor > $left_x && $cursor + $width > $left_x + $group_width} {
                set cursor $left_x
                incr row_y $step_y
            }
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus PLACED
            incr cursor $width
            if {[$inst getMaster] ne [$db findMaster $spare_flop]} {
                $inst setDoNotTouch 1
            }
        }
        set count [expr {[llength $instances] + [llength $ties]}]
        dict incr by_band $band $count
        lappend group_lines [format "%-10s  %-14s  %8.1f  %8.1f  %6d  %4d  %5d  %s" \
            $prefix $band [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [dict get $served $s] $sets $count [join $domains ,]]
        incr group
    }

    # Report
    set total [tcl::mathop::+ {*}[dict values $by_type]]
    set share [expr {100.0 * $total / $cells}]
    set summary [format "spares: %d cells in %d groups, %.1f%% of %d logic cells, %d of %d registers within %.0f um of a site" \
        $total [expr {$group - $first_group}] $share $cells [expr {$registers - $uncovered}] $registers \
        [expr {$cover / $dbu}]]
    if {$adding} {
        set summary "$summary, added to the placed groups"
    }
    set report [open $report_file w]
    puts $report $summary
    puts $report ""
    puts $report [format "%-20s  %6s" "cell" "count"]
    foreach master_name [lsort [dict keys $by_type]] {
        puts $report [format "%-20s  %6d" $master_name [dict get $by_type $master_name]]
    }
    puts $report [format "%-20s  %6d" total $total]
    puts $report ""
    puts $report [format "%-14s  %8s  %6s  %6s" "band" "logic" "groups" "spares"]
    foreach box $boxes {
        set band [lindex $box 0]
        set count [expr {[dict exists $logic $band] ? [lindex [dict get $logic $band] 0] : 0}]
        set groups [llength [lsearch -all -exact $group_bands $band]]
        set spares [expr {[dict exists $by_band $band] ? [dict get $by_band $band] : 0}]
        puts $report [format "%-14s  %8d  %6d  %6d" $band $count $groups $spares]
    }
    puts $report ""
    puts $report "clock roots"
    dict for {domain root} $roots {
        puts $report [format "%-14s  %s" $domain [$root getName]]
    }
    puts $report ""
    puts $report [format "%-10s  %-14s  %8s  %8s  %6s  %4s  %5s  %s" \
        group band x_um y_um served sets cells domains]
    foreach line $group_lines {
        puts $report $line
    }
    close $report
    puts $summary
    if {[llength $bare_bands] > 0} {
        puts "spares: no group in [join $bare_bands {, }]"
    }
    return $total
}

# ------------------------------------------------------------------
# Distances
# ------------------------------------------------------------------

# Centre of each spare group, from its cells
proc spare_group_centres {} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_g[0-9]+} [$inst getName] group]} {
            continue
        }
        lassign [cell_centre $inst] x y
        if {![dict exists $groups $group]} {
            dict set groups $group [list 0 0.0 0.0]
        }
        lassign [dict get $groups $group] count sum_x sum_y
        dict set groups $group [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
    set centres {}
    dict for {group figures} $groups {
        lassign $figures count sum_x sum_y
        lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    return $centres
}

proc nearest_distance {points x y} {
    set nearest Inf
    foreach point $points {
        set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
    }
    return $nearest
}

# Registers farther than limit um from the centre of every spare
# group, by name
proc spare_far_registers {limit} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set centres [spare_group_centres]
    set far {}
    foreach inst [$block getInsts] {
        if {![is_logic_cell $inst] || [register_clock $inst] eq "NULL"} {
            continue
        }
        lassign [cell_centre $inst] x y
        set distance [expr {[nearest_distance $centres $x $y] / $dbu}]
        if {$distance > $limit} {
            puts [format "spares: %s %.1f um from the nearest group" [$inst getName] $distance]
            lappend far [$inst getName]
        }
    }
    return [lsort $far]
}

# Farthest register from the centre of its nearest spare group, and
# from the nearest spare flop of its own clock domain, in um
proc spare_distances {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set centres [spare_group_centres]
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [set clock [$inst findITerm CLK]] ne "NULL"} {
            dict lappend flops [lindex [clock_source $clock] 0] [cell_centre $inst]
        }
    }
    set worst_group 0.0
    set worst_flop  0.0
    foreach inst [$block getInsts] {
        if {![is_logic_cell $inst] || [set clock [register_clock $inst]] eq "NULL"} {
            continue
        }
        lassign [cell_centre $inst] x y
        set worst_group [expr {max($worst_group, [nearest_distance $centres $x $y])}]
        set source [lindex [clock_source $clock] 0]
        set points [expr {[dict exists $flops $source] ? [dict get $flops $source] : {}}]
        set worst_flop [expr {max($worst_flop, [nearest_distance $points $x $y])}]
    }
    return [list [expr {$worst_group / $dbu}] [expr {$worst_flop / $dbu}] [llength $centres]]
}

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

# A spare whose output drives a net, other than a tie cell's
proc spare_drives_net {inst} {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Spare cells by band on any placed or routed database, through the
# fail and pass procs of the calling check. A band that holds logic and
# no spare fails, and so does a free combinational spare that is not
# dont_touch or a spare flop that is dont_touch or has no clock. A
# combinational spare that drives a net is in use by a metal change,
# which clears its dont_touch, and is only counted. A blocked band is
# only reported.
proc check_spares_per_band {} {
    global spare_flop spare_reach spare_blocked_bands
    set block [ord::get_db_block]
    set boxes [floorplan_band_boxes]
    set logic  [dict create]
    set spares [dict create]
    set groups [dict create]
    set faults 0
    set in_use 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        lassign [cell_centre $inst] x y
        if {[string match spare_* $name]} {
            set band [band_at $boxes $x $y]
            dict incr spares $band
            regexp {^spare_g[0-9]+} $name group
            dict set groups $band $group 1
            set is_flop [expr {[[$inst getMaster] getName] eq $spare_flop}]
            if {$is_flop && [$inst isDoNotTouch]} {
                fail "spare flop $name is dont_touch"
                incr faults
            } elseif {$is_flop && [[$inst findITerm CLK] getNet] eq "NULL"} {
                fail "spare flop $name has no clock"
                incr faults
            } elseif {!$is_flop && [spare_drives_net $inst]} {
                incr in_use
            } elseif {!$is_flop && ![$inst isDoNotTouch]} {
                fail "spare cell $name is not dont_touch"
                incr faults
            }
        } elseif {[is_logic_cell $inst]} {
            dict incr logic [band_at $boxes $x $y]
        }
    }

    puts [format "CHECK INFO: %-14s  %8s  %6s  %6s" band logic groups spares]
    set total 0
    set bands 0
    set served_bands {}
    foreach box [concat $boxes {{outside}}] {
        set band [lindex $box 0]
        set count  [expr {[dict exists $logic  $band] ? [dict get $logic $band] : 0}]
        set spare  [expr {[dict exists $spares $band] ? [dict get $spares $band] : 0}]
        set group  [expr {[dict exists $groups $band] ? [dict size [dict get $groups $band]] : 0}]
        if {$count == 0 && $spare == 0} {
            continue
        }
        puts [format "CHECK INFO: %-14s  %8d  %6d  %6d" $band $count $group $spare]
        incr total $spare
        if {$count > 0 && [lsearch -exact $spare_blocked_bands $band] >= 0} {
            lappend served_bands $band
        } elseif {$count > 0} {
            incr bands
            if {$spare == 0} {
                fail "band $band holds $count logic cells and no spare cell"
                incr faults
            }
        }
    }
    if {$total == 0} {
        fail "no spare cells"
    } elseif {$faults == 0} {
        pass "$total spare cells, in each of the $bands bands that hold logic"
    }
    if {$in_use > 0} {
        puts "CHECK INFO: $in_use spare cells in use by a metal change"
    }

    # A blocked band takes no spare. Legalisation puts cells there, some
    # farther than spare_reach from any free site, so the band is
    # reported and not failed.
    set centres [spare_group_centres]
    set dbu [$block getDbUnitsPerMicron]
    foreach band $served_bands {
        set beyond 0
        set worst 0.0
        foreach inst [$block getInsts] {
            if {![is_logic_cell $inst]} {
                continue
            }
            lassign [cell_centre $inst] x y
            if {[band_at $boxes $x $y] ne $band} {
                continue
            }
            set distance [expr {[nearest_distance $centres $x $y] / $dbu}]
            set worst [expr {max($worst, $distance)}]
            if {$distance > $spare_reach} {
                incr beyond
            }
        }
        puts [format "CHECK INFO: blocked band %s holds %d logic cells, %d beyond %.0f um of a spare group, the farthest %.1f um" \
            $band [dict get $logic $band] $beyond $spare_reach $worst]
    }

    lassign [spare_distances] worst_group worst_flop group_count
    puts [format "CHECK INFO: farthest register %.1f um from a spare group and %.1f um from a spare flop of its clock, %d groups, reach %.0f um" \
        $worst_group $worst_flop $group_count $spare_reach]
}
