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
# Stitch
# -----------------------------------------------------------------------------
# Chains are cut from the flops sorted by height, so that each chain owns one
# horizontal band, and run along the rows in a serpentine inside it.
proc scan_stitch_chains {count {sync_first_stage {*stage1*}}} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set total [llength $flops]
    if {$total < $count} { error "scan: only $total scan flops for $count chains" }
    set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]

    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set band  [lrange $flops $first $last]

        # Serpentine: rows alternate their direction
        set rows [dict create]
        foreach flop $band { dict lappend rows [lindex $flop 2] $flop }
        set order {}
        set reverse 0
        foreach row [lsort -integer [dict keys $rows]] {
            set cells [lsort -integer -index 1 [dict get $rows $row]]
            if {$reverse} { set cells [lreverse $cells] }
            lappend order {*}[lmap flop $cells { lindex $flop 0 }]
            set reverse [expr {!$reverse}]
        }

        # A chain never ends on the first stage of a synchronizer
        set tail [lindex $order end]
        if {[string match $sync_first_stage [$tail getName]]} {
            set order [lreplace $order end-1 end $tail [lindex $order end-1]]
        }

        set previous [port_net $block "scan_in\[$chain\]"]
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
        scan_drive_output $block "scan_out\[$chain\]" $previous
        lappend lengths [llength $order]
    }
    puts "scan: $count chains of [join $lengths {, }] flops"
    return $lengths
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
