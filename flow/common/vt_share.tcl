# =============================================================================
# vt_share.tcl : SLVT share held under its cap
# =============================================================================

# Where repair has pushed the SLVT share over the cap, the SLVT cells with the
# most setup slack return to their LVT twins, which have the same footprint.
proc hold_slvt_share {cap} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set cells 0
    set fast  {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { lappend fast $inst }
    }
    set excess [expr {[llength $fast] - int(floor($cap * $cells))}]
    puts [format "vt: %d of %d cells SLVT (%.1f%%), cap %.0f%%" [llength $fast] $cells \
        [expr {100.0 * [llength $fast] / $cells}] [expr {100 * $cap}]]
    if {$excess <= 0} { return 0 }

    set ranked {}
    foreach inst $fast {
        set slack 1e30
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set name [string map {[ \\[ ] \\] * \\* ? \\?} [$inst getName]]
            set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            set value [get_property $pin slack_max]
            if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
        }
        lappend ranked [list $slack $inst]
    }
    set swapped 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        if {$swapped >= $excess} break
        set inst [lindex $entry 1]
        set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        incr swapped
    }
    puts "vt: $swapped SLVT cells returned to LVT"
    return $swapped
}
