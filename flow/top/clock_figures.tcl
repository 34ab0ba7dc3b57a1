# =============================================================================
# clock_figures.tcl : top clock arrivals with the tiles' own insertion
# =============================================================================

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
# Rising clock arrival at a pin, midway between early and late as the port
# budgets count it.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\((?:clk|hclk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc spread {values} {
    set values [lsort -real $values]
    dict create count [llength $values] min [lindex $values 0] max [lindex $values end] \
        mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The top's clk registers, and the tiles' registers taken as their clock pin
# plus the tile's own insertion
proc top_clock_figures {corner tile_insertion} {
    set tile_insertion [dict get $tile_insertion $corner]
    set registers {}
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} { lappend registers $arrival }
    }
    set tiles {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == qrd_tile" *] -filter "name == clk"] {
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} { error "clock: no arrival at [get_full_name $pin]" }
        lappend tiles [list [get_full_name $pin] $arrival]
    }
    set rams {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "name == clk"] {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} { lappend rams $arrival }
    }
    if {![llength $registers] || [llength $tiles] != 8} { error "clock: arrivals missing at $corner" }

    set figures [dict create]
    dict for {key value} [spread $registers] { dict set figures register_$key $value }
    set tile_registers [lmap entry $tiles {expr {[lindex $entry 1] + $tile_insertion}}]
    dict for {key value} [spread $tile_registers] { dict set figures tile_$key $value }
    if {[llength $rams]} {
        dict for {key value} [spread $rams] { dict set figures ram_$key $value }
    }
    set neighbour 0.0
    set tiles [lsort -index 0 $tiles]
    for {set t 1} {$t < [llength $tiles]} {incr t} {
        set neighbour [expr {max($neighbour, abs([lindex $tiles $t 1] - [lindex $tiles [expr {$t - 1}] 1]))}]
    }
    dict set figures tile_pins $tiles
    dict set figures neighbour $neighbour
    set all [concat $registers $tile_registers]
    dict set figures insertion [tcl::mathfunc::max {*}$all]
    dict set figures skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    return $figures
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
proc report_top_clock {file corners tile_insertion} {
    set out [open $file w]
    puts $out "tile registers at their clock pin plus [join [dict values $tile_insertion] { and }] ps ([join [dict keys $tile_insertion] { and }])"
    puts $out [format "%-8s %-16s %7s %9s %9s %9s" corner sinks pins min_ps mean_ps max_ps]
    foreach corner $corners {
        set figures [top_clock_figures $corner $tile_insertion]
        foreach kind {register tile ram} {
            if {![dict exists $figures ${kind}_count]} continue
            puts $out [format "%-8s %-16s %7d %9.1f %9.1f %9.1f" $corner ${kind}s \
                [dict get $figures ${kind}_count] [dict get $figures ${kind}_min] \
                [dict get $figures ${kind}_mean] [dict get $figures ${kind}_max]]
        }
        puts $out [format "%-8s insertion %.1f ps, skew %.1f ps, neighbouring tile pins within %.1f ps" \
            $corner [dict get $figures insertion] [dict get $figures skew] [dict get $figures neighbour]]
        foreach entry [dict get $figures tile_pins] {
            puts $out [format "%-8s   %-20s %9.1f" $corner {*}$entry]
        }
    }
    close $out
    foreach corner $corners {
        report_clock_skew -setup -scenes $corner >> $file
    }
}
