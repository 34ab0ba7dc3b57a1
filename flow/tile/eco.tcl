# =============================================================================
# eco.tcl : tile hold and scan repairs on the routed database
# =============================================================================

source flow/tile/setup.tcl
source $flow_dir/tile/corners.tcl
source $flow_dir/../tools/pnr_hooks.tcl

set corners {slow fast}
read_corner_libs $corners
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_platform_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Hold misses after extraction are mended here with routing patches. Setup is
# left to the RTL: the setup aim lies far below the worst slack, so that the
# rounds spend nothing on it. The hold margin covers the difference between
# the router's extraction and sign-off's. Hold buffers may take setup
# slack from the hop inputs that miss setup already, since a hold miss cannot
# be cured by a slower clock and a setup miss can. With both corners loaded
# the budgets' reference register is chosen once for both, and FF hold on
# the hop inputs read 9.7 ps better than with the fast corner alone, as
# sign-off reads it (R56: +6.1 against -3.6 ps), so the margin covers that
# too. At 15 ps the repair left a short on M4 (R67); at 10 ps FF hold reads
# +1.0 ps alone (R68).
set routed_hold_margin 10
remove_fillers
repair_routed_hold $routed_hold_margin $platform_dir/rcx_patterns.rules

# -----------------------------------------------------------------------------
# Scan patches
# -----------------------------------------------------------------------------
# Scan inputs short of the hold margin and scan nets near the slew limit get
# buffers of their own, so that no functional path is slowed.
set hold_buffer BUFx2_ASAP7_75t_R
set slew_buffer BUFx4_ASAP7_75t_R
set block       [ord::get_db_block]
set microns     [$block getDbUnitsPerMicron]

# Nets within 5% of the 320 ps limit are patched as well, so that the
# reroute cannot tip them over. At 2% three scan enables read 322.4 ps in
# sign-off (S12), which reads one corner at a time.
set slew_aim [expr {0.95 * 320}]

proc pin_location {pin} {
    global microns
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    list [expr {double($x) / $microns}] [expr {double($y) / $microns}]
}

# Halfway from the driver to the loads, so that each side gets half the wire
proc midway {net pins} {
    global microns
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers]} {
        lassign [pin_location [lindex $drivers 0]] driver_x driver_y
    } else {
        set box [[lindex [[sta::sta_to_db_net $net] getBTerms] 0] getBBox]
        set driver_x [expr {double([$box xCenter]) / $microns}]
        set driver_y [expr {double([$box yCenter]) / $microns}]
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_location $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    list [expr {($driver_x + $sum_x / $count) / 2}] [expr {($driver_y + $sum_y / $count) / 2}]
}

proc over_limit {pins} {
    global slew_aim
    lmap pin $pins { if {[get_property $pin slew_max] < $slew_aim} continue; set pin }
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Scan inputs short of hold at either corner
set hold_pins {}
foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $routed_hold_margin] {
        set pin [$path_end pin]
        if {[get_property $pin name] eq "SI" && $pin ni $hold_pins} { lappend hold_pins $pin }
    }
}

# The timer checks no limit on a constant net, so scan_en is freed while the
# scan nets are measured.
unset_case_analysis [get_ports scan_en]

# Scan enable tree
set slew_patches {}
set nets [get_nets -of_objects [get_ports scan_en]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set late [over_limit $loads]
    if {[llength $late]} { lappend slew_patches $net $late }
    foreach pin $loads {
        set inst [get_property $pin instance]
        if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
            lappend nets {*}[get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        }
    }
}

# Scan input nets, whose SI wires load the driver and its other pins
set scan_nets {}
foreach pin [get_pins -hierarchical */SI] {
    set net [get_nets -of_objects $pin]
    if {[dict exists $scan_nets $net]} continue
    dict set scan_nets $net 1
    if {![llength [over_limit [get_pins -of_objects $net]]]} continue
    set inputs [get_pins -of_objects $net -filter "direction == input"]
    lappend slew_patches $net [lmap load $inputs { if {[get_property $load name] ne "SI"} continue; set load }]
}

set_case_analysis 0 [get_ports scan_en]
puts "eco: [llength $hold_pins] scan inputs short of hold, [expr {[llength $slew_patches] / 2}] scan nets near the slew limit"

# Link output drive
# A link output drives the neighbour's matching input, whose wire to its port
# buffer carries up to 30 fF, three times the SDC's output load, and the views
# give that input a transition limit down to 222 ps. Each link output's buffer
# is sized up until it drives the matching input net of its own tile, which is
# the neighbour's, plus the hop, on top of the SDC's load, within 180 ps.
set link_slew_aim 180
set hop_load      2
set buffer_sizes  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}

proc larger_buffer {cell} {
    global buffer_sizes
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $cell -> size vt]} { return "" }
    set index [lsearch -exact $buffer_sizes $size]
    if {$index < 0 || $index == [llength $buffer_sizes] - 1} { return "" }
    return "[lindex $buffer_sizes [expr {$index + 1}]]$vt"
}

set sized {}
foreach port [get_ports -filter "direction == output"] {
    set name    [get_property $port name]
    set partner [get_ports -quiet [regsub {_out} $name {_in}]]
    if {$partner eq "" || $partner eq $port} continue
    set_load -wire_load [expr {[get_property [get_nets -of_objects $partner] capacitance] + $hop_load}] $port
    set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    while {[get_property $port slew_max] > $link_slew_aim} {
        set inst [get_property $driver instance]
        set cell [larger_buffer [get_property [get_property $inst liberty_cell] name]]
        if {$cell eq ""} {
            puts "eco: $name keeps [get_property $port slew_max] ps, its driver has no larger size"
            break
        }
        replace_cell $inst $cell
        dict set sized [get_property $inst full_name] $cell
    }
    set_load -wire_load 0 $port
}
puts "eco: [dict size $sized] link output buffers sized up"

# Buffers
global_route -start_incremental
set held [lmap inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $sized [$inst getName]]} continue
    set inst
}]
set touched {}
foreach name [dict keys $sized] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched $net }
    }
}
foreach {net pins} $slew_patches {
    lappend touched [sta::sta_to_db_net $net]
    insert_buffer -buffer_cell $slew_buffer -load_pins $pins -location [midway $net $pins] \
        -buffer_name scan_slew -net_name scan_slew
}
foreach pin $hold_pins {
    lappend touched [[sta::sta_to_db_pin $pin] getNet]
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location [pin_location $pin] \
        -buffer_name scan_hold -net_name scan_hold
}

# Legalize the new cells alone
foreach inst $held { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# Reroute
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -verbose 1

filler_placement $fill_cells
global_connect
check_placement

set drc_file $report_dir/eco_drc.rpt
file delete $drc_file
detailed_route -check_only -output_drc $drc_file
set violations [marker_count $drc_file]
puts "eco: $violations violations after repair"

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
write_db  $build_dir/eco.odb
write_def $build_dir/eco.def

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $build_dir/eco.spef
report_corner_slack $report_dir/eco_slack.rpt $corners
report_clock_tree $report_dir/eco_clock.rpt $corners
report_stage eco
write_route_summary $report_dir/eco_summary.txt $violations $corners
