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

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------
# Registers that take a clk port through logic alone, or drive one. The port
# budgets count from the mean arrival, so these must sit near it. Sign-off
# counts the ends of the clk scan chains too (u_collector.busy in S22 and
# u_collector.entry_slot[459] in S27 drove scan_out).
proc port_register_pins {} {
    global port_register_pins scan_chains
    if {[info exists port_register_pins]} { return $port_register_pins }
    set block [ord::get_db_block]
    lassign [dict get $scan_chains clk] first count
    set scan_ports {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getNet] eq "NULL"} continue
        if {[regexp {^(child[01]|parent)_} [$bterm getName]] || [$bterm getName] in $scan_ports} {
            lappend ports $bterm
        }
    }
    set found [dict create]
    foreach forward {1 0} {
        set nets {}
        foreach bterm $ports {
            if {[$bterm getIoType] eq ($forward ? "INPUT" : "OUTPUT")} { lappend nets [$bterm getNet] }
        }
        set seen [dict create]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[regexp {^(SDF|DFF)} [$master getName]]} {
                    dict set found [$inst getName] 1
                    continue
                }
                if {[string match ICG* [$master getName]]} continue
                foreach next [$inst getITerms] {
                    if {[$next getNet] eq "NULL" || [[$next getMTerm] getName] eq "CLK"} continue
                    if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} { lappend nets [$next getNet] }
                }
            }
        }
    }
    set port_register_pins [get_pins [lmap name [dict keys $found] {
        format %s/CLK [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    }]]
    return $port_register_pins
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
    set ports {}
    foreach pin [port_register_pins] {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} { lappend ports $arrival }
    }
    if {![llength $registers] || [llength $tiles] != 8} { error "clock: arrivals missing at $corner" }

    set figures [dict create]
    dict for {key value} [spread $registers] { dict set figures register_$key $value }
    set tile_registers [lmap entry $tiles {expr {[lindex $entry 1] + $tile_insertion}}]
    dict for {key value} [spread $tile_registers] { dict set figures tile_$key $value }
    if {[llength $rams]} {
        dict for {key value} [spread $rams] { dict set figures ram_$key $value }
    }
    if {[llength $ports]} {
        dict for {key value} [spread $ports] { dict set figures port_$key $value }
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
        foreach kind {register tile ram port} {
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
