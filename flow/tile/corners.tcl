# =============================================================================
# corners.tcl : corner libraries and clock tree figures
# =============================================================================

# -----------------------------------------------------------------------------
# Corner libraries
# -----------------------------------------------------------------------------
# LVT first, as in the single-corner stages, so that it stays the flavour of
# the flip-flops and the clock tree.
set corner_tags {slow SS fast FF typical TT}

proc corner_lib_files {corner} {
    global lib_dir corner_tags
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
    return $files
}

proc read_corner_libs {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_lib_files $corner] { read_liberty -corner $corner $file }
    }
}

# -----------------------------------------------------------------------------
# Clock figures
# -----------------------------------------------------------------------------
# Insertion is the register clock pins' arrival from the clk pin, midway
# between early and late as the port budgets count it. Skew is the spread of
# those arrivals, which report_clock_skew does not give, since it takes only
# registers joined by a path.
proc clock_insertion {corner} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend arrivals [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $arrivals]} { error "clock: no register clock pin timed at $corner" }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict create pins [llength $arrivals] min [lindex $arrivals 0] max [lindex $arrivals end] mean $mean
}

proc report_clock_tree {file corners} {
    set out [open $file w]
    puts $out [format "%-8s %7s %9s %9s %9s %9s" corner pins min_ps mean_ps max_ps spread_ps]
    foreach corner $corners {
        set figures [clock_insertion $corner]
        dict with figures {
            puts $out [format "%-8s %7d %9.1f %9.1f %9.1f %9.1f" $corner $pins $min $mean $max [expr {$max - $min}]]
        }
    }
    close $out
    foreach corner $corners {
        report_clock_latency -scenes $corner >> $file
        report_clock_skew -setup -scenes $corner >> $file
        report_clock_skew -hold  -scenes $corner >> $file
    }
}

# -----------------------------------------------------------------------------
# Slack by corner
# -----------------------------------------------------------------------------
# One path comes back for each path group, so the worst is the least of them
proc worst_slack_ps {delay corner} {
    set slacks [lmap path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        sta::time_sta_ui [$path_end slack]
    }]
    tcl::mathfunc::min {*}$slacks
}

proc report_corner_slack {file corners} {
    set out [open $file w]
    puts $out [format "%-8s %10s %12s %10s %12s" corner setup_ps setup_tns_ps hold_ps hold_tns_ps]
    foreach corner $corners {
        set row {}
        foreach delay {max min} {
            set total 0.0
            foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                set total [expr {$total + [sta::time_sta_ui [$path_end slack]]}]
            }
            lappend row [worst_slack_ps $delay $corner] $total
        }
        puts $out [format "%-8s %10.1f %12.1f %10.1f %12.1f" $corner {*}$row]
    }
    close $out
    foreach corner $corners {
        report_checks -path_delay max -scenes $corner -group_path_count 3 -digits 1 >> $file
        report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1 >> $file
    }
}
