# =============================================================================
# check_views.tcl : Liberty view against the routed level's port timing
# =============================================================================

set corner $::env(VIEW_CORNER)
set level  $::env(VIEW_LEVEL)

# Setup and hold are compared as written. Delays are compared after the
# SDC's cell derates, which a parent's timer applies to the view's arcs.
# The tables' own interpolation stays under 1.5 ps on both levels, while a
# view of another corner is off by tens of ps, so 5 ps separates the two and
# stays under the 8 ps hold uncertainty.
set tolerance 5.0

# -----------------------------------------------------------------------------
# Routed level
# -----------------------------------------------------------------------------
if {$level eq "qrd_tile"} {
    source flow/tile/setup.tcl
    source $flow_dir/tile/corners.tcl
    read_corner_libs [list $corner]
    set build $build_dir
    set classes {
        inputs  {load_in_* refl_in_* unload_in_* ret_in_* rst_n tile_id* scan_in*}
        outputs {load_out_* refl_out_* unload_out_* ret_out_* scan_out*}
    }
} else {
    set top_corners [list $corner]
    source flow/top/setup.tcl
    if {[tile_view $corner] eq ""} { error "check_views: no qrd_tile_$corner.lib in the tile build folder" }

    # rst_n is left out. Its one bound is the set_max_delay of an asynchronous
    # input, which the view turns into plain setup arcs that no routed check
    # stands for.
    set classes {
        inputs  {child0_valid child0_data* child0_last child1_valid child1_data* child1_last
                 parent_ready hresetn ahb_h* scan_in*}
        outputs {child0_ready child1_ready parent_valid parent_data* parent_last
                 ahb_hreadyout ahb_hrdata* ahb_hresp irq scan_out*}
    }
}

# VIEW_LIB checks a copy of a view kept elsewhere
set sdc_file  $build/${level}_views.sdc
set view_file [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$build/${level}_$corner.lib"}]
set report    [expr {[info exists ::env(VIEW_REPORT)] ? $::env(VIEW_REPORT) : "$build/reports/views_check_$corner.txt"}]

set ::clock_tree_built 1
read_db $build/final.odb
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# -----------------------------------------------------------------------------
# Load and derates of the SDC
# -----------------------------------------------------------------------------
proc sdc_number {file pattern} {
    set source [open $file r]
    set text [read $source]
    close $source
    if {![regexp -line $pattern $text -> value]} { error "check_views: $file has no line like '$pattern'" }
    return $value
}

set port_load  [sdc_number $sdc_file {^set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$}]
set late_cell  [sdc_number $sdc_file {^set_timing_derate\s+-late\s+([0-9.]+)\s+-cell_delay\s*$}]
set early_cell [sdc_number $sdc_file {^set_timing_derate\s+-early\s+([0-9.]+)\s+-cell_delay\s*$}]

# -----------------------------------------------------------------------------
# Liberty view
# -----------------------------------------------------------------------------
# The view as the writer lays it out: one group or attribute a line, and
# values that run over several lines up to the closing parenthesis.
proc numbers {text} {
    regsub -all {[\\"\s]} $text {} text
    lmap value [split $text ,] { expr {double($value)} }
}

proc read_view {file} {
    set source [open $file r]
    set lines [split [read $source] \n]
    close $source

    set templates {}
    set pins {}
    set stack {}
    set table {}
    set count [llength $lines]
    for {set at 0} {$at < $count} {incr at} {
        set line [string trim [lindex $lines $at]]
        if {[regexp {^values\s*\(} $line]} {
            while {![string match {*);*} $line]} { append line [string trim [lindex $lines [incr at]]] }
            regexp {values\s*\((.*)\)\s*;} $line -> text
            set rows [lmap row [regexp -all -inline {"[^"]*"} $text] { numbers $row }]
            dict set table values $rows
            continue
        }
        if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> group name]} {
            set name [string trim $name {" }]
            lappend stack $group
            switch -- $group {
                lu_table_template { set template $name; dict set templates $name {} }
                pin    { set pin $name; dict set pins $pin capacitance 0.0; dict set pins $pin arcs {} }
                timing { set arc [dict create related "" type "" early 0 tables {}] }
                default {
                    if {[lindex $stack end-1] eq "timing"} { set table [dict create name $group template $name] }
                }
            }
            continue
        }
        if {$line eq "\}"} {
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {$group eq "timing"} {
                dict with pins $pin { lappend arcs $arc }
            } elseif {[lindex $stack end] eq "timing"} {
                dict set arc tables [dict get $table name] $table
            }
            continue
        }
        set inside [lindex $stack end]
        if {$inside eq "lu_table_template"} {
            if {[regexp {^(variable_[12])\s*:\s*(\w+)} $line -> key value]} { dict set templates $template $key $value }
            if {[regexp {^(index_[12])\s*\((.*)\)\s*;} $line -> key text]} { dict set templates $template $key [numbers $text] }
        } elseif {$inside eq "pin"} {
            if {[regexp {^capacitance\s*:\s*([-0-9.eE]+)} $line -> value]} { dict set pins $pin capacitance $value }
        } elseif {$inside eq "timing"} {
            if {[regexp {^related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> value]} { dict set arc related $value }
            if {[regexp {^timing_type\s*:\s*(\w+)} $line -> value]} { dict set arc type $value }
            if {[regexp {^sdf_cond\s*:} $line]} { dict set arc early 1 }
        } elseif {[llength $stack] && [lindex $stack end-1] eq "timing"} {
            if {[regexp {^(index_[12])\s*\((.*)\)\s*;} $line -> key text]} { dict set table $key [numbers $text] }
        }
    }
    dict create templates $templates pins $pins
}

# Linear between the two nearest indices, and beyond the ends
proc interpolate {index values x} {
    if {[llength $index] == 1} { return [lindex $values 0] }
    set at 0
    while {$at < [llength $index] - 2 && $x > [lindex $index $at+1]} { incr at }
    set x0 [lindex $index $at]
    set x1 [lindex $index $at+1]
    set y0 [lindex $values $at]
    set y1 [lindex $values $at+1]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Slews are those of ports without a driving cell, so zero
proc lookup {view table load} {
    set rows [dict get $table values]
    if {![dict exists $view templates [dict get $table template]]} { return [lindex $rows 0 0] }
    set template [dict get $view templates [dict get $table template]]
    set axes {}
    foreach key {1 2} {
        if {![dict exists $template variable_$key]} continue
        set index [expr {[dict exists $table index_$key] ? [dict get $table index_$key] : [dict get $template index_$key]}]
        set x [expr {[dict get $template variable_$key] eq "total_output_net_capacitance" ? $load : 0.0}]
        lappend axes $index $x
    }
    if {[llength $axes] == 2} { return [interpolate [lindex $axes 0] [lindex $rows 0] [lindex $axes 1]] }
    lassign $axes index_1 x1 index_2 x2
    set column [lmap row $rows { interpolate $index_2 $row $x2 }]
    interpolate $index_1 $column $x1
}

proc view_arcs {view port types early} {
    if {![dict exists $view pins $port]} { return {} }
    lmap arc [dict get $view pins $port arcs] {
        if {[dict get $arc type] ni $types} continue
        if {$early ne "" && [dict get $arc early] != $early} continue
        set arc
    }
}

# -----------------------------------------------------------------------------
# Routed timing at a port
# -----------------------------------------------------------------------------
# An input's setup is its data delay to the register less the register's
# early clock latency, plus the library setup time, and hold the other way
# round, as the view states them. A clock-to-output is the port's arrival
# after the launching edge at the clock pin, which both SDCs put at 0.
proc input_check {port edge delay} {
    set worst {}
    foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
                          -group_path_count 20 -endpoint_path_count 1] {
        if {![$path_end is_check]} continue
        set points [get_property $path_end points]
        set launch [get_property [lindex $points 0] arrival]
        set data   [expr {[get_property $path_end arrival] - $launch}]
        set clock  [expr {[sta::time_sta_ui [$path_end target_clk_arrival]] - [sta::time_sta_ui [$path_end target_clk_time]]}]
        set margin [sta::time_sta_ui [$path_end margin]]
        set value  [expr {$delay eq "max" ? $data - $clock + $margin : $clock - $data + $margin}]
        set related [get_name [$path_end target_clk]]
        if {![dict exists $worst $related] || $value > [dict get $worst $related]} { dict set worst $related $value }
    }
    return $worst
}

proc output_delay {port edge delay} {
    set found {}
    foreach path_end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay \
                          -group_path_count 20 -endpoint_path_count 20] {
        set related [get_name [$path_end startpoint_clock]]
        set value [get_property $path_end arrival]
        if {![dict exists $found $related] || ($delay eq "max" ? $value > [dict get $found $related] : $value < [dict get $found $related])} {
            dict set found $related $value
        }
    }
    return $found
}

# -----------------------------------------------------------------------------
# Sample
# -----------------------------------------------------------------------------
# Every single port of a group, and the first, middle and last bit of each bus
proc sample {patterns direction} {
    set buses {}
    foreach pattern $patterns {
        set names [lmap port [get_ports $pattern] {
            if {[get_property $port direction] ne $direction} continue
            get_name $port
        }]
        if {![llength $names]} { error "check_views: no port matches $pattern" }
        foreach name $names {
            regsub {\[\d+\]$} $name {} bus
            dict lappend buses $bus $name
        }
    }
    set ports {}
    dict for {bus names} $buses {
        set names [lsort -dictionary $names]
        foreach at [lsort -unique -integer [list 0 [expr {[llength $names] / 2}] [expr {[llength $names] - 1}]]] {
            lappend ports [lindex $names $at]
        }
    }
    lsort -dictionary -unique $ports
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
set view [read_view $view_file]
set row_format "%-28s %-10s %-4s %9s %9s %8s  %s"
set rows {}
set compared 0
set untimed 0
set misses 0

proc figure {value} {
    if {$value eq ""} { return - }
    format %.2f $value
}

proc constraint_value {edge arc} {
    global view
    set name ${edge}_constraint
    if {![dict exists $arc tables $name]} { return "" }
    lookup $view [dict get $arc tables $name] 0.0
}

proc delay_value {edge load derate arc} {
    global view
    set name cell_$edge
    if {![dict exists $arc tables $name]} { return "" }
    expr {[lookup $view [dict get $arc tables $name] $load] * $derate}
}

# One port, check and edge, clock by clock. Each arc's figure comes from the
# command read_arc, and where a clock has several arcs the worst one counts.
proc compare {port check edge routed arcs read_arc worst} {
    global row_format rows compared untimed misses tolerance
    if {![dict size $routed] && ![llength $arcs]} {
        lappend rows [format $row_format $port $check $edge - - - "untimed in both"]
        incr untimed
        return
    }
    foreach clock [lsort -unique [concat [dict keys $routed] [lmap arc $arcs { dict get $arc related }]]] {
        set routed_value [expr {[dict exists $routed $clock] ? [dict get $routed $clock] : ""}]
        set view_value ""
        foreach arc $arcs {
            if {[dict get $arc related] ne $clock} continue
            set value [{*}$read_arc $arc]
            if {$value eq ""} continue
            if {$view_value eq "" || ($worst eq "max" ? $value > $view_value : $value < $view_value)} {
                set view_value $value
            }
        }
        incr compared
        if {$routed_value eq "" || $view_value eq ""} {
            set difference -
            set state [expr {$routed_value eq "" ? "no routed path" : "no view arc"}]
        } else {
            set difference [format %.2f [expr {$view_value - $routed_value}]]
            set state [expr {abs($difference) > $tolerance ? "MISS" : "ok"}]
        }
        if {$state ne "ok"} { incr misses }
        lappend rows [format $row_format $port $check/$clock $edge \
            [figure $routed_value] [figure $view_value] $difference $state]
    }
}

foreach port [sample [dict get $classes inputs] input] {
    foreach {check type delay} {setup setup_rising max hold hold_rising min} {
        set arcs [view_arcs $view $port $type ""]
        foreach edge {rise fall} {
            compare $port $check $edge [input_check $port $edge $delay] $arcs [list constraint_value $edge] max
        }
    }
}

# The writer puts the early times in the groups that carry an sdf_cond. A
# view without such groups gives its one arc for both.
foreach port [sample [dict get $classes outputs] output] {
    set own [expr {[dict exists $view pins $port] ? [dict get $view pins $port capacitance] : 0.0}]
    set load [expr {$port_load + $own}]
    foreach {check delay early derate} [list late max 0 $late_cell early min 1 $early_cell] {
        set arcs [view_arcs $view $port {rising_edge falling_edge} $early]
        if {![llength $arcs]} { set arcs [view_arcs $view $port {rising_edge falling_edge} ""] }
        foreach edge {rise fall} {
            compare $port $check $edge [output_delay $port $edge $delay] $arcs [list delay_value $edge $load $derate] $delay
        }
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set out [open $report w]
puts $out "view      $view_file"
puts $out "routed    $build/final.odb, $build/final.spef, $sdc_file"
puts $out "corner    $corner"
puts $out [format "tolerance %.1f ps, delays at %.3f fF load and derates %.2f / %.2f" $tolerance $port_load $late_cell $early_cell]
puts $out ""
puts $out [format $row_format port arc edge routed_ps view_ps diff_ps state]
foreach row $rows { puts $out $row }
puts $out ""
puts $out [format "%d figures compared, %d untimed in both, %d misses" $compared $untimed $misses]
close $out

if {$misses} { error "check_views: $misses of $compared port figures differ from $view_file by more than $tolerance ps (see $report)" }
puts "check_views: $level $corner, $compared port figures within $tolerance ps"
