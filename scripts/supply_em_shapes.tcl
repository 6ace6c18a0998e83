# ------------------------------------------------------------------
# supply_em_shapes.tcl : supply net shapes and via cuts to TSV
# ------------------------------------------------------------------

# Rows, coordinates in database units:
#   layout  database read
#   dbu     units per micron
#   die     x0 y0 x1 y1
#   core    x0 y0 x1 y1
#   macro   instance master x0 y0 x1 y1
#   term    instance pin net
#   shape   net layer kind x0 y0 x1 y1
#   via     net id lower upper cut_layer cuts
#   cut     net id x0 y0 x1 y1
# A shape's kind is its wire type, via, pin, or the master class of the
# cell whose pin it is. A term row names the net of each supply pin of
# a macro, whatever the net.

foreach name {SHAPES_DB SHAPES_NETS SHAPES_OUT} {
    if {![info exists ::env($name)]} {
        puts "supply em shapes: FAIL, $name is not set"
        exit 1
    }
}
if {[catch {read_db $::env(SHAPES_DB)} message]} {
    puts "supply em shapes: FAIL, cannot read $::env(SHAPES_DB): $message"
    exit 1
}

set block [ord::get_db_block]
set out   [open $::env(SHAPES_OUT) w]
puts $out "layout\t[file normalize $::env(SHAPES_DB)]"
puts $out "dbu\t[$block getDbUnitsPerMicron]"

# ------------------------------------------------------------------
# Outlines and macro supply pins
# ------------------------------------------------------------------

foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $out [join [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    puts $out [join [list macro [$inst getName] [$master getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        puts $out [join [list term [$inst getName] [[$iterm getMTerm] getName] $net_name] \t]
    }
}

set via_id 0
foreach net_name [split $::env(SHAPES_NETS) ", "] {
    if {$net_name eq ""} {
        continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "supply em shapes: FAIL, net $net_name is not in the design"
        exit 1
    }

    # ------------------------------------------------------------------
    # Special wires and vias
    # ------------------------------------------------------------------

    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $out [join [list shape $net_name [[$box getTechLayer] getName] \
                    [string tolower [$box getWireShapeType]] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
                continue
            }

            # Via boxes are relative to the via origin
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            set cut_layer ""
            set cuts {}
            set plates {}
            foreach via_box [$via getBoxes] {
                set layer [$via_box getTechLayer]
                set rect [list [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
                               [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
                if {[$layer getType] eq "CUT"} {
                    set cut_layer [$layer getName]
                    lappend cuts $rect
                } else {
                    lappend plates [concat [$layer getName] via $rect]
                }
            }
            if {$cut_layer eq ""} {
                puts "supply em shapes: FAIL, via [$via getName] at $x $y on $net_name has no cut"
                exit 1
            }
            incr via_id
            puts $out [join [list via $net_name $via_id [[$via getBottomLayer] getName] \
                [[$via getTopLayer] getName] $cut_layer [llength $cuts]] \t]
            foreach cut $cuts {
                puts $out [join [concat cut $net_name $via_id $cut] \t]
            }
            foreach plate $plates {
                puts $out [join [concat shape $net_name $plate] \t]
            }
        }
    }

    # ------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------

    # Top-level pins
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                puts $out [join [list shape $net_name [[$box getTechLayer] getName] pin \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
            }
        }
    }

    # Cell, macro and pad pins
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isPlaced]} {
            continue
        }
        set kind [string tolower [lindex [split [[$inst getMaster] getType] _] 0]]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            puts $out [join [list shape $net_name [$layer getName] $kind \
                [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \t]
        }
    }
}

close $out
puts "supply em shapes: $via_id vias written to $::env(SHAPES_OUT)"
