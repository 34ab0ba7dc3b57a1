# =============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# =============================================================================
# The kit's scan flop (SDFH) has an inverting output only, like the plain
# DFFHQN it replaces, so the functional path keeps its polarity and the chain
# data inverts at every flop.

# -----------------------------------------------------------------------------
# Twin lookup
# -----------------------------------------------------------------------------
proc scan_twin_name {master_name} {
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
        return SDFHx${drive}_$suffix
    }
    return ""
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# Each plain flop is replaced by its twin under the same name, so that the
# register names of synthesis survive for the equivalence proof.
proc scan_swap_flops {} {
    set block   [ord::get_db_block]
    set db      [ord::get_db]
    set enable  [port_net $block scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin_name [scan_twin_name [[$inst getMaster] getName]]
        if {$twin_name eq ""} continue
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} { error "no scan twin $twin_name" }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            set sig [$net getSigType]
            if {$sig eq "POWER" || $sig eq "GROUND"} continue
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for their scan twins"
    return $swapped
}

# -----------------------------------------------------------------------------
# Clock of a flop
# -----------------------------------------------------------------------------
# The clock port that reaches a flop, through clock gates and buffers. Before
# the tree is built a clock net is driven by a port, a gate or a buffer.
proc scan_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set next "NULL"
        foreach pin {CLK A} {
            set iterm [$source findITerm $pin]
            if {$iterm ne "NULL"} { set next [$iterm getNet]; break }
        }
        set net $next
    }
    return ""
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
# Chains are cut from the flops sorted by height, so that each chain owns one
# horizontal band, and run along the rows in a serpentine inside it. A wide
# block cuts them by x instead (-bands columns). Options:
#   -sync_pattern  first stages of synchronizers, never the end of a chain
#   -first_chain   number of the first chain's scan_in and scan_out ports
#   -clock         only the flops that this clock port reaches
#   -bands         rows (the default) or columns
#   -near_ports    1 keeps both ends of a chain near its ports, because the
#                  scan ports are timed in functional mode too. A column band
#                  then runs out along every other lane and back along the
#                  rest; a row band is turned round to end at scan_out.
proc scan_stitch_chains {count args} {
    set options [dict merge {-sync_pattern {*stage1*} -first_chain 0 -clock {} -bands rows -near_ports 0} $args]
    set sync_first_stage [dict get $options -sync_pattern]
    set first_chain      [dict get $options -first_chain]
    set clock            [dict get $options -clock]
    set across           [expr {[dict get $options -bands] eq "columns" ? 1 : 2}]

    set block [ord::get_db_block]
    set lane_width [expr {5 * [$block getDbUnitsPerMicron]}]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {$clock ne "" && [scan_clock_port $inst] ne $clock} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set total [llength $flops]
    if {$total < $count} { error "scan: only $total scan flops for $count chains" }
    set flops [lsort -integer -index $across [lsort -integer -index [expr {3 - $across}] $flops]]

    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set band  [lrange $flops $first $last]

        # Serpentine: rows alternate their direction. In a column band the
        # lanes are 5 um wide strips that run upright instead.
        set rows [dict create]
        foreach flop $band {
            if {$across == 1} {
                dict lappend rows [expr {[lindex $flop 1] / $lane_width}] $flop
            } else {
                dict lappend rows [lindex $flop 2] $flop
            }
        }
        set port [expr {$first_chain + $chain}]
        set near [dict get $options -near_ports]
        set lanes [lsort -integer [dict keys $rows]]
        if {$near && $across == 1} {
            set port_lane [expr {[[[$block findBTerm "scan_out\[$port\]"] getBBox] xCenter] / $lane_width}]
            set lanes [lsort -command [list scan_lane_compare $port_lane] $lanes]
            set out  {}
            set back {}
            foreach {even odd} $lanes {
                lappend out $even
                if {$odd ne ""} { lappend back $odd }
            }
            set lanes [concat $out [lreverse $back]]
        }
        set order {}
        set reverse 0
        foreach row $lanes {
            set cells [lsort -integer -index [expr {3 - $across}] [dict get $rows $row]]
            if {$reverse} { set cells [lreverse $cells] }
            lappend order {*}[lmap flop $cells { lindex $flop 0 }]
            set reverse [expr {!$reverse}]
        }

        if {$near && $across == 2 && [scan_port_distance $block $port [lindex $order 0]]
                < [scan_port_distance $block $port [lindex $order end]]} {
            set order [lreverse $order]
        }

        # A chain never ends on the first stage of a synchronizer
        for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
            if {![string match $sync_first_stage [[lindex $order $index] getName]]} break
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

        set previous [port_net $block "scan_in\[$port\]"]
        foreach inst $order {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                $qn connect $previous
            }
        }
        scan_drive_output $block "scan_out\[$port\]" $previous
        lappend lengths [llength $order]
    }
    puts "scan: $count chains[expr {$clock ne {} ? " on $clock" : ""}] of [join $lengths {, }] flops"
    return $lengths
}

proc scan_lane_compare {port_lane first second} {
    expr {abs($first - $port_lane) - abs($second - $port_lane)}
}

proc scan_port_distance {block port inst} {
    set box [[$block findBTerm "scan_out\[$port\]"] getBBox]
    lassign [$inst getLocation] x y
    expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}
}

# The RTL ties the scan outputs low until stitching. The tie cell is removed
# once nothing else reads it.
proc scan_drive_output {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0} {
            set readers 0
            set ties {}
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend ties [$iterm getInst]
                } else {
                    incr readers
                }
            }
            if {$readers == 0} {
                foreach tie $ties { odb::dbInst_destroy $tie }
                odb::dbNet_destroy $old
            }
        }
    }
    $bterm connect $net
}
