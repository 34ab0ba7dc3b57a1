# =============================================================================
# clock_report.tcl : clock insertion and skew over the flat block
# =============================================================================

set flat_step load
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------
set insertion_limit 650.0
set skew_limit      120.0
set neighbour_limit 30.0

# -----------------------------------------------------------------------------
# Flat block
# -----------------------------------------------------------------------------
# The tree is always timed as built, whatever the hop check takes, because an
# ideal clock would read zero insertion everywhere.
set ::env(FLAT_CLOCKS) propagated
set corner [flat_setting FLAT_CORNER]
set mode   [lindex [load_flat_block $corner] 0]
set report [flat_setting FLAT_REPORT]
file mkdir [file dirname $report]

# Arrivals are taken midway between early and late, as the port budgets
# count them.
proc clock_arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} { return "" }
    return [expr {($late + $early) / 2.0}]
}

# -----------------------------------------------------------------------------
# Register clock pins
# -----------------------------------------------------------------------------
set failures {}
set arrivals {}
set untimed  0
# Registers of the fabric clock are left out, since only clk has these limits.
set clock [flat_setting FLAT_CLOCK clk]
foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} { incr untimed; continue }
    lappend arrivals [list $arrival [get_full_name $pin]]
}
if {![llength $arrivals]} { error "clock: no register clock pin is timed at $corner" }
if {$untimed} { lappend failures "$untimed register clock pins have no clock arrival" }

set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set total 0.0
foreach entry $arrivals { set total [expr {$total + [lindex $entry 0]}] }
set mean [expr {$total / [llength $arrivals]}]
set skew [expr {$latest - $earliest}]
if {$latest > $insertion_limit} { lappend failures [format "insertion %.1f ps at %s" $latest $latest_pin] }
if {$skew > $skew_limit}        { lappend failures [format "skew %.1f ps" $skew] }

# -----------------------------------------------------------------------------
# Tile clock pins
# -----------------------------------------------------------------------------
# A tile's clock arrives where its clk port enters the first cell inside it.
set tiles [tile_instances]
set tile_arrival {}
foreach tile $tiles {
    set first ""
    foreach load [get_pins -quiet -of_objects [get_nets -quiet u_tile$tile/clk] -filter "direction == input"] {
        if {[get_property $load is_hierarchical]} continue
        set arrival [clock_arrival $load]
        if {$arrival ne "" && ($first eq "" || $arrival < $first)} { set first $arrival }
    }
    if {$first eq ""} {
        lappend failures "u_tile$tile/clk reaches no timed cell"
        continue
    }
    dict set tile_arrival $tile $first
}

set out [open $report.tiles w]
puts $out [format "%-8s %12s %16s" tile clock_pin_ps from_left_ps]
set worst_neighbour 0.0
set worst_pair ""
foreach tile $tiles {
    if {![dict exists $tile_arrival $tile]} continue
    set arrival [dict get $tile_arrival $tile]
    set left [expr {$tile - 1}]
    if {[dict exists $tile_arrival $left]} {
        set difference [expr {$arrival - [dict get $tile_arrival $left]}]
        puts $out [format "%-8s %12.1f %16.1f" u_tile$tile $arrival $difference]
        if {abs($difference) >= $worst_neighbour} {
            set worst_neighbour [expr {abs($difference)}]
            set worst_pair "u_tile$left and u_tile$tile"
        }
        if {abs($difference) > $neighbour_limit} {
            lappend failures [format "u_tile%d and u_tile%d clock pins %.1f ps apart" $left $tile $difference]
        }
    } else {
        puts $out [format "%-8s %12.1f %16s" u_tile$tile $arrival --]
    }
}
close $out

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
set out [open $report.summary w]
puts $out "corner $corner, mode $mode, clock $clock, parasitics [flat_setting FLAT_PARASITICS extracted]"
puts $out [format "%-26s %10s %10s  %s" figure value limit where]
puts $out [format "%-26s %10d %10s" "register clock pins" [llength $arrivals] --]
puts $out [format "%-26s %10.1f %10s  %s" "least insertion (ps)" $earliest -- $earliest_pin]
puts $out [format "%-26s %10.1f %10s" "mean insertion (ps)" $mean --]
puts $out [format "%-26s %10.1f %10.1f  %s" "largest insertion (ps)" $latest $insertion_limit $latest_pin]
puts $out [format "%-26s %10.1f %10.1f" "skew across the block (ps)" $skew $skew_limit]
puts $out [format "%-26s %10.1f %10.1f  %s" "neighbour tiles (ps)" $worst_neighbour $neighbour_limit $worst_pair]
foreach failure $failures { puts $out "miss: $failure" }
puts $out [format "CLOCK TREE %s: %d misses at %s" [expr {[llength $failures] ? "FAIL" : "PASS"}] [llength $failures] $corner]
close $out
if {[llength $failures]} { exit 1 }
