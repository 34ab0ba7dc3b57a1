# =============================================================================
# cts.tcl : top clock trunk, tile branch, register trees and repair
# =============================================================================

set top_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/top/clock_figures.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/vt_share.tcl
source $flow_dir/../tools/pnr_hooks.tcl

load_stage place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_prices $repair_area_per_period

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The hops between tiles cross the channels as straight wires, and their
# hold repair happens inside the tiles, so the top never buffers them.
set hop_nets {}
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength [$net getBTerms]]} continue
    if {[lsearch -not -exact [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}] qrd_tile] < 0} {
        lappend hop_nets [$net getName]
    }
}
set_dont_touch [get_nets $hop_nets]
puts "clock: [llength $hop_nets] hop nets between tiles left as they are"

# -----------------------------------------------------------------------------
# Branches
# -----------------------------------------------------------------------------
# A branch drives the given pins from a buffer at (x, y), with repeaters
# about trunk_step um apart on the way from (from_x, from_y). A branch much
# shorter than a step gets no buffer, since a buffer of its own cost each
# split of the tile branch 30 ps. from_start adds a buffer at (from_x, from_y),
# so that the clk port drives no long wire. Branch wires run on M6 and M7,
# which takes a fifth off their delay against M5. Wires of twice the width
# took another 30 ps but overflowed M6 along the tiles' lower edge.
set branch_nets {}

proc pin_names {iterms} {
    lmap iterm $iterms {
        format %s/%s [string map {[ \\[ ] \\] * \\* ? \\?} [[$iterm getInst] getName]] [[$iterm getMTerm] getName]
    }
}

proc clock_branch {iterms from_x from_y x y name {from_start 0}} {
    global trunk_buffer trunk_step branch_nets
    set pins [get_pins [pin_names $iterms]]
    set steps [expr {int(round((abs($x - $from_x) + abs($y - $from_y)) / $trunk_step))}]
    set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
    for {set step [expr {1 - $from_start}]} {$step <= $steps} {incr step} {
        set share [expr {double($step) / max($steps, 1)}]
        set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $pins \
            -location [list [expr {$from_x + $share * ($x - $from_x)}] [expr {$from_y + $share * ($y - $from_y)}]] \
            -buffer_name $name -net_name $name]
        set net [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
        lappend branch_nets $net
    }
    return $net
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------
# The SRAMs and tiles come off clk: the SRAMs join the register trees
# afterwards, and the tiles get a symmetric branch of their own. The other
# sinks hang on one tree for each group of units below, so that no unit's
# registers are split between two trees that agree only in their means.
proc sink_region {name} {
    if {[regexp {^u_(intake|loader|c[01]_ram)} $name]} { return child }
    if {[regexp {^u_(collector|res_ram)} $name]} { return collector }
    return strip
}

set clock_net [$block findNet clk]
set tile_pins {}
set ram_pins  {}
set regions   [dict create child {} strip {} collector {}]
set tile_x    {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    switch [[$inst getMaster] getName] {
        qrd_tile {
            lappend tile_pins $iterm
            lappend tile_x [list [expr {[[$iterm getBBox] xCenter] / double($dbu)}] $iterm]
        }
        fakeram_256x64 { lappend ram_pins $iterm }
        default { continue }
    }
    $iterm disconnect
}
if {[llength $tile_pins] != 8 || [llength $ram_pins] != 6} {
    error "clock: expected 8 tile and 6 SRAM clock pins, found [llength $tile_pins] and [llength $ram_pins]"
}
set tile_x   [lsort -real -index 0 $tile_x]
set middle_x [expr {([lindex $tile_x 0 0] + [lindex $tile_x end 0]) / 2.0}]
set strip_y  [expr {[[[lindex $tile_pins 0] getBBox] yMin] / double($dbu)}]
set trunk_y  [expr {$strip_y / 2.0}]

foreach iterm [$clock_net getITerms] {
    dict lappend regions [sink_region [[$iterm getInst] getName]] $iterm
}

# -----------------------------------------------------------------------------
# Trunk from the corner to the middle of the row
# -----------------------------------------------------------------------------
# The clk pin sits at the lower-left corner. The trunk runs halfway up the
# strip to the middle of the row, where the tile branch and the three
# register branches start.
set pin_box [[lindex [$clock_net getBTerms] 0] getBBox]
set trunk_net [clock_branch [$clock_net getITerms] \
    [expr {[$pin_box xCenter] / double($dbu)}] 0.0 $middle_x $trunk_y clk_trunk 1]

# -----------------------------------------------------------------------------
# Tile branch
# -----------------------------------------------------------------------------
# One buffer at the middle, then two, four and eight, each above its group's
# middle, the last beside each tile's clock pin. Equal wires keep
# neighbouring tiles within a few picoseconds.
foreach entry $tile_x { [lindex $entry 1] connect [$block findNet $trunk_net] }
set tile_y [expr {$strip_y - 2.0}]
clock_branch $tile_pins $middle_x $trunk_y $middle_x $tile_y clk_tile
set groups [list [list $middle_x [lmap entry $tile_x {lindex $entry 1}]]]
while {[llength $groups]} {
    set next {}
    foreach group $groups {
        lassign $group parent_x pins
        if {[llength $pins] == 1} continue
        set half [expr {[llength $pins] / 2}]
        foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
            set xs [lmap iterm $part {expr {[[$iterm getBBox] xCenter] / double($dbu)}}]
            set part_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
            clock_branch $part $parent_x $tile_y $part_x $tile_y clk_tile
            lappend next [list $part_x $part]
        }
    }
    set groups $next
}

# -----------------------------------------------------------------------------
# Register trees
# -----------------------------------------------------------------------------
# Each region's branch runs along the trunk's line to the middle of its
# sinks, and the tree builder grows a local tree from there.
set region_nets {}
dict for {region iterms} $regions {
    if {![llength $iterms]} continue
    set xs [lmap iterm $iterms {expr {[[$iterm getBBox] xCenter] / double($dbu)}}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    # A branch of less than half a step would get no buffer and leave its
    # sinks on the trunk's own net, so it starts with one.
    set short [expr {abs($x - $middle_x) < $trunk_step / 2}]
    lappend region_nets [clock_branch $iterms $middle_x $trunk_y $x $trunk_y clk_$region $short]
    puts [format "clock: %-5s %5d sinks from x = %.1f um" $region [llength $iterms] $x]
}

# Nets behind the clock gates get trees of their own, since the builder
# leaves every net behind a gate as it is.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

clock_tree_synthesis -clk_nets [concat $region_nets hclk $gated_nets] -max_skew $clock_max_skew \
    -root_buf $clock_root_buffer -buf_list $clock_buffers

# Set only now, since nets behind new buffers would take the layers over
route_nets_on_layers [get_nets $branch_nets] M6-M7

# A clock gate's own tree lies behind it, so the gate moves up its local
# tree to the net that arrives that much earlier than the leaf it sits on.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gate_pin [lindex [pin_names [list [$inst findITerm CLK]]] 0]
    set sink "NULL"
    set net [[$inst findITerm GCLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set load ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { set load $iterm; break }
        }
        if {$load eq ""} break
        if {[[$load getMTerm] getName] eq "CLK"} { set sink $load; break }
        set net [[[$load getInst] findITerm Y] getNet]
    }
    if {$sink eq "NULL"} continue
    set behind [pin_names [list $sink]]
    set gate_arrival [clock_arrival $gate_pin slow]
    set own [expr {[clock_arrival [lindex $behind 0] slow] - $gate_arrival}]
    set target [expr {$gate_arrival - $own}]
    set net [[$inst findITerm CLK] getNet]
    set best $net
    set best_error $own
    while {1} {
        set driver [$net getFirstOutput]
        # Only within the local tree, whose buffers stand near the gate
        if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        set arrival [clock_arrival [lindex [pin_names [list [[$driver getInst] findITerm A]]] 0] slow]
        if {abs($arrival - $target) < $best_error} {
            set best $net
            set best_error [expr {abs($arrival - $target)}]
        }
    }
    if {$best ne [[$inst findITerm CLK] getNet]} {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $best
        puts [format "clock: %s moved %.1f ps up its branch" [$inst getName] [expr {$own - $best_error}]]
    }
}

# Each SRAM takes the leaf net of the register nearest its clock pin on its
# own unit's tree that hangs on a clock buffer, never on a clock gate. A leaf
# buffer can stand below a gate, so the whole chain up to the port is read:
# in run R42 u_res_ram0 took a leaf of the collector's queue gate, and the
# top's equivalence proof failed on its clock.
proc ungated_net {net} {
    for {set level 0} {$level < 64} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 1 }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

foreach iterm $ram_pins {
    set box [$iterm getBBox]
    set owner [sink_region [[$iterm getInst] getName]]
    set best ""
    set best_distance 1e30
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[sink_region [$inst getName]] ne $owner} continue
        set net [[$inst findITerm CLK] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - [$box xCenter]) + abs($fy - [$box yCenter])}]
        if {$distance < $best_distance && [scan_clock_port $inst] eq "clk" && [ungated_net $net]} {
            set best_distance $distance
            set best $net
        }
    }
    # An SRAM far from that register would see the leaf's whole wire as well
    # as its own (656.3 ps at u_c1_ram1 in run R24, 62 um away), so it gets a
    # buffer of its own beside its pin, fed from the leaf buffer's input.
    if {$best_distance > 20.0 * $dbu} {
        set best [[[[$best getFirstOutput] getInst] findITerm A] getNet]
        $iterm connect $best
        insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins [pin_names [list $iterm]]] \
            -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
            -buffer_name clk_ram -net_name clk_ram
    } else {
        $iterm connect $best
    }
    puts [format "clock: %s on %s, %.1f um away" [[$iterm getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------
# The tile's registers lie tile_insertion behind its clock pin. Delay buffers
# go in front of whichever side comes early: the register branches or the
# tile branch.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The tile branch has no buffer of its own above its two halves where the
# trunk runs close to the tiles, so both halves then stand on the trunk.
set tile_roots {}
set register_roots {}
foreach pin [pin_names [[$block findNet $trunk_net] getITerms]] {
    if {[string match clk_tile* $pin]} {
        lappend tile_roots $pin
    } elseif {[regexp {^clk_(child|strip|collector)} $pin]} {
        lappend register_roots $pin
    }
}

# The three register branches first meet the latest of them, so that the
# port registers sit near the mean arrival that the port budgets count
# from.
set region_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [scan_clock_port $inst] ne "clk"} continue
    dict lappend region_of [sink_region [$inst getName]] [lindex [pin_names [list [$inst findITerm CLK]]] 0]
}
proc region_means {region_of} {
    set means [dict create]
    dict for {region pins} $region_of {
        set arrivals {}
        foreach pin $pins { lappend arrivals [clock_arrival $pin slow] }
        dict set means $region [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    return $means
}
for {set step 0} {$step < 12} {incr step} {
    set means [region_means $region_of]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    puts "clock: region means [dict map {region mean} $means {format %.1f $mean}]"
    set moved 0
    foreach pin $register_roots {
        regexp {^clk_(child|strip|collector)} $pin -> region
        if {$latest - [dict get $means $region] < 15.0} continue
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $pin] \
            -buffer_name clk_${region}_delay -net_name clk_${region}_delay]
        set register_roots [lreplace $register_roots [lsearch -exact $register_roots $pin] \
            [lsearch -exact $register_roots $pin] [get_full_name $buffer]/A]
        incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
}

# A delay that overshoots by more than the gap it was put in for is taken
# out again, and the gap stays as it was.
set last_gap {}
for {set step 0} {$step < 24} {incr step} {
    set figures [top_clock_figures slow $tile_insertion]
    set gap [expr {[dict get $figures tile_mean] - [dict get $figures register_mean]}]
    puts [format "clock: tile registers %+.1f ps from the top's" $gap]
    if {$last_gap ne "" && abs($gap) >= abs($last_gap)} {
        remove_buffers [get_cells [get_full_name $buffer]]
        lassign $last_roots tile_roots register_roots
        estimate_parasitics -placement
        puts [format "clock: last delay taken out, tile registers %+.1f ps from the top's" $last_gap]
        break
    }
    if {abs($gap) < 12.0} break
    set last_gap   $gap
    set last_roots [list $tile_roots $register_roots]
    if {$gap < 0} {
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins $tile_roots] \
            -buffer_name clk_tile_delay -net_name clk_tile_delay]
        set tile_roots [list [get_full_name $buffer]/A]
    } else {
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins $register_roots] \
            -buffer_name clk_register_delay -net_name clk_register_delay]
        set register_roots [list [get_full_name $buffer]/A]
    }
    estimate_parasitics -placement
}
detailed_placement

# -----------------------------------------------------------------------------
# Constraints after the tree
# -----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which exists
# only now. The SDC is read again so that every port delay takes it.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_top_clock $report_dir/cts_clock.rpt $top_corners $tile_insertion

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
hold_slvt_share $slvt_cap
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports and database
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage cts
report_corner_slack $report_dir/cts_slack.rpt $top_corners

write_db  $build/cts.odb
write_def $build/cts.def
