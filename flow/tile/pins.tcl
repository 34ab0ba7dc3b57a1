# =============================================================================
# pins.tcl : tile pin placement with matched edge heights
# =============================================================================
# Bit i of a link's input on one edge and of its output on the other edge get
# the same height, so that every hop is a straight wire across the channel.

set block  [ord::get_db_block]
set die    [$block getDieArea]
set die_lx [expr {[$die xMin] / 1000.0}]
set die_ux [expr {[$die xMax] / 1000.0}]
set die_ly [expr {[$die yMin] / 1000.0}]
set die_uy [expr {[$die yMax] / 1000.0}]

# -----------------------------------------------------------------------------
# Link pairs
# -----------------------------------------------------------------------------
# Links from the bottom edge upward: load and unload nearest the strip,
# reflector and return above them. Return traffic runs right to left.
set links {
    load   left_to_right
    unload left_to_right
    refl   left_to_right
    ret    right_to_left
}

# Scalars first, then buses, each bus from bit 0 upward
proc port_key {name} {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        return [list 1 $base [format %04d $bit]]
    }
    return [list 0 $name 0000]
}

set pairs {}
foreach {link direction} $links {
    set inputs {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match "${link}_in_*" $name]} { lappend inputs [list [port_key $name] $name] }
    }
    set group {}
    foreach entry [lsort -index 0 $inputs] {
        set input  [lindex $entry 1]
        set output [regsub "^${link}_in_" $input "${link}_out_"]
        if {[$block findBTerm $output] eq "NULL"} { error "pins: $input has no partner $output" }
        if {$direction eq "left_to_right"} {
            lappend group [list $input $output]
        } else {
            lappend group [list $output $input]
        }
    }
    lappend pairs $group
}

# Bit i of the return link sits beside bit i of the reflector link, so that
# tile 7's turnaround from refl_in to ret_out stays at its pins on the left
# edge. As two bands they stood 92 um apart there (R46).
lassign $pairs load_pairs unload_pairs refl_pairs ret_pairs
set high_pairs {}
foreach refl $refl_pairs ret $ret_pairs { lappend high_pairs $refl $ret }
set pairs [list $load_pairs $unload_pairs $high_pairs]

# -----------------------------------------------------------------------------
# Left and right edges
# -----------------------------------------------------------------------------
set track_pitch 0.048
set group_gap   2.0
set edge_margin 3.0

set pair_count 0
foreach group $pairs { incr pair_count [llength $group] }
set room  [expr {$die_uy - $die_ly - 2 * $edge_margin - ([llength $pairs] - 1) * $group_gap}]
set pitch [expr {floor($room / $pair_count / $track_pitch) * $track_pitch}]
if {$pitch < 2 * $track_pitch} { error "pins: $pair_count pairs do not fit the edge" }
puts "pins: $pair_count pairs per edge at a pitch of $pitch um"

set y [expr {$die_ly + $edge_margin}]
foreach group $pairs {
    foreach pair $group {
        lassign $pair left right
        place_pin -pin_name $left  -layer $edge_pin_layer -location [list $die_lx $y] -force_to_die_boundary
        place_pin -pin_name $right -layer $edge_pin_layer -location [list $die_ux $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    set y [expr {$y - $pitch + $group_gap}]
}

# -----------------------------------------------------------------------------
# Bottom edge
# -----------------------------------------------------------------------------
# clk at the centre, where the top's tree reaches every tile alike. Control
# and strap pins on its left, scan pins on its right.
set centre     [expr {($die_lx + $die_ux) / 2}]
set foot_pitch 1.0

place_pin -pin_name clk -layer $foot_pin_layer -location [list $centre $die_ly] -force_to_die_boundary

set left_side {rst_n scan_en test_mode tile_id[0] tile_id[1] tile_id[2]}
set x [expr {$centre - 2 * $foot_pitch}]
foreach name $left_side {
    place_pin -pin_name $name -layer $foot_pin_layer -location [list $x $die_ly] -force_to_die_boundary
    set x [expr {$x - $foot_pitch}]
}

set right_side {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend right_side "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set x [expr {$centre + 2 * $foot_pitch}]
foreach name $right_side {
    place_pin -pin_name $name -layer $foot_pin_layer -location [list $x $die_ly] -force_to_die_boundary
    set x [expr {$x + $foot_pitch}]
}

# -----------------------------------------------------------------------------
# Every port placed
# -----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] { if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 } }
    if {!$placed} { error "pins: [$bterm getName] has no place" }
}
