# =============================================================================
# edge_registers.tcl : registers beside their port pins
# =============================================================================

# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------
# Buffers and inverters between a port and its register are passed through,
# up to a few levels.
proc single_stage {inst} {
    set master [$inst getMaster]
    if {[$master isSequential]} { return 0 }
    regexp {^(BUF|INV|HB)} [$master getName]
}

proc registers_behind_input {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
        } elseif {$depth > 0 && [single_stage $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[registers_behind_input [$out getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

proc register_before_output {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        if {$depth > 0 && [single_stage $inst]} {
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                    return [register_before_output [$in getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return ""
}

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Each register goes into the row nearest its pin, as close to the edge as the
# taps and the registers already there allow, and is held FIRM so that the
# placer works around it. A feedthrough register is both a capture and a
# launch register: it stays at the edge where its data enters.
proc place_edge_registers {port_patterns} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set wanted [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $port_patterns { if {[string match $pattern $name]} { set match 1 } }
        if {!$match || [$bterm getNet] eq "NULL"} continue
        lassign [pin_centre $bterm] x y
        set side [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? "left" : "right"}]
        if {[$bterm getIoType] eq "INPUT"} {
            set registers [registers_behind_input [$bterm getNet] 3]
        } else {
            set registers [register_before_output [$bterm getNet] 3]
        }
        foreach inst $registers {
            set key [$inst getName]
            if {[dict exists $wanted $key] && [dict get $wanted $key kind] eq "INPUT"} continue
            dict set wanted $key [dict create inst $inst side $side y $y kind [$bterm getIoType]]
        }
    }

    set rows [lsort -integer -index 1 [lmap row [$block getRows] {
        list $row [[$row getBBox] yMin]
    }]]
    set row_height [[[lindex $rows 0 0] getBBox] dy]
    set first_y [lindex $rows 0 1]

    # Space already taken in each row, taps and endcaps first
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set placed 0
    dict for {name entry} $wanted {
        dict with entry {}
        set width [[$inst getMaster] getWidth]
        set index [expr {int(round(double($y - $first_y - $row_height / 2) / $row_height))}]
        set index [expr {max(0, min([llength $rows] - 1, $index))}]
        lassign [lindex $rows $index] row row_y
        set box  [$row getBBox]
        set step [[$row getSite] getWidth]
        set busy [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        if {$side eq "left"} {
            set x [$box xMin]
            while {[overlaps $busy $x [expr {$x + $width}]]} { incr x $step }
        } else {
            set x [expr {[$box xMax] - $width}]
            set x [expr {$x - ($x - [$box xMin]) % $step}]
            while {[overlaps $busy $x [expr {$x + $width}]]} { incr x -$step }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        dict lappend taken $row_y [list $x [expr {$x + $width}]]
        incr placed
    }
    puts "edge registers: $placed placed beside their pins"
    return $placed
}

proc overlaps {intervals low high} {
    foreach interval $intervals {
        lassign $interval from to
        if {$low < $to && $high > $from} { return 1 }
    }
    return 0
}
