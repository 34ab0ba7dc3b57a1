# =============================================================================
# reports.tcl : stage reports for timing, area and Vt share
# =============================================================================

# -----------------------------------------------------------------------------
# Cell figures
# -----------------------------------------------------------------------------
# Taps and fillers are left out of the counts. Taps stay in the utilization,
# fillers do not.
proc physical_only {master} {
    set name [$master getName]
    expr {[string match {TAPCELL*} $name] || [string match {FILLER*} $name]}
}

proc cell_figures {} {
    set block [ord::get_db_block]
    set cells 0
    set slvt  0
    set flops 0
    set cell_area 0.0
    set all_area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {![string match {FILLER*} [$master getName]]} {
            set all_area [expr {$all_area + $area}]
        }
        if {[physical_only $master]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        set name [$master getName]
        if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
        if {[$master isSequential]} { incr flops }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    dict create cells $cells flops $flops slvt $slvt \
        slvt_share [expr {$cells ? double($slvt) / $cells : 0}] \
        cell_area $cell_area utilization [expr {$all_area / $core_area}] \
        core_width [expr {[$core dx] / 1000.0}] core_height [expr {[$core dy] / 1000.0}]
}

# -----------------------------------------------------------------------------
# Worst paths by unit
# -----------------------------------------------------------------------------
# A unit is the instance path down to its first u_ level. The depth counts the
# cells between launch and capture.
proc unit_of {name} {
    set parts [split $name .]
    set unit {}
    foreach part $parts {
        lappend unit $part
        if {[string match u_* $part]} { return [join $unit .] }
    }
    return "(tile)"
}

proc worst_paths_by_unit {count} {
    set units [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set slack [$path_end slack]
        set start [get_full_name [$path_end startpoint]]
        set end   [get_full_name [$path_end endpoint]]
        set depth [expr {max(0, ([llength [$path_end points]] - 2) / 2)}]
        set unit  [unit_of $end]
        if {[dict exists $units $unit]} {
            dict with units $unit { incr endpoints }
            continue
        }
        dict set units $unit [dict create slack $slack depth $depth start $start end $end endpoints 1]
    }
    return $units
}

# -----------------------------------------------------------------------------
# Stage report
# -----------------------------------------------------------------------------
proc report_stage {stage {timed 1}} {
    global report_dir
    set file $report_dir/$stage.rpt
    set figures [cell_figures]
    set out [open $file w]
    puts $out "stage        $stage"
    dict for {key value} $figures {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format %.3f $value]
        }
        puts $out [format "%-12s %s" $key $value]
    }
    if {$timed} {
        set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
        puts $out [format "%-12s %.1f" wns_ps $wns]
        puts $out [format "%-12s %.1f" tns_ps $tns]
        puts $out ""
        puts $out "worst path by unit (first 2000 endpoints)"
        puts $out [format "%-36s %9s %6s %9s  %s" unit slack_ps depth endpoints "start -> end"]
        dict for {unit path} [worst_paths_by_unit 2000] {
            dict with path {
                puts $out [format "%-36s %9.1f %6d %9d  %s -> %s" $unit [sta::time_sta_ui $slack] $depth $endpoints $start $end]
            }
        }
    }
    close $out
    if {$timed} {
        report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $file
        report_check_types -max_slew -max_capacitance -max_fanout >> $file
    }
    puts "report: $stage [dict get $figures cells] cells, utilization [format %.3f [dict get $figures utilization]], SLVT [format %.3f [dict get $figures slvt_share]]"
}

# -----------------------------------------------------------------------------
# Routed figures
# -----------------------------------------------------------------------------
proc marker_count {file} {
    if {![file exists $file]} { return 0 }
    set report [open $file r]
    set count [regexp -all -line {^violation type:} [read $report]]
    close $report
    return $count
}

# Router violations, unrouted nets and the worst slack of each corner, for
# the route check against the pending list
proc write_route_summary {file violations corners} {
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    set summary [open $file w]
    puts $summary "drc_violations $violations"
    puts $summary "unrouted_nets $unrouted"
    puts -nonewline $summary [corner_summary_lines $corners]
    close $summary
}

# Worst slack of each corner alone, read after the route summary
proc write_corner_summary {file corners} {
    set summary [open $file w]
    puts -nonewline $summary [corner_summary_lines $corners]
    close $summary
}

proc corner_summary_lines {corners} {
    set lines ""
    foreach corner $corners {
        foreach {delay name} {max setup min hold} {
            set slacks [lmap path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
                sta::time_sta_ui [$path_end slack]
            }]
            append lines "${name}_wns_ps_$corner [format %.1f [tcl::mathfunc::min {*}$slacks]]\n"
        }
    }
    return $lines
}
