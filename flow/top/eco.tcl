# =============================================================================
# eco.tcl : top setup and hold repair on the routed database
# =============================================================================

set top_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/top/clock_figures.tcl
source $flow_dir/../tools/pnr_hooks.tcl
source $flow_dir/../tools/eco_hooks.tcl

set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads

# The hops between tiles stay straight wires across their channels
set block [ord::get_db_block]
set hop_nets {}
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength [$net getBTerms]]} continue
    if {[lsearch -not -exact [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}] qrd_tile] < 0} {
        lappend hop_nets [$net getName]
    }
}
set_dont_touch [get_nets $hop_nets]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The hold repair at global route leaves a few picoseconds at FF once the
# wires are extracted (-5.6 ps from parent_ready into the collector in run
# R24). They are mended here with routing patches, with the tile's aim.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_port_budgets
remove_fillers

# Early and late registers
# Sign-off holds each port register's clock within 5% of the period of
# their mean at SS. Every top register that the tree clocks more than 25 ps
# before the port registers' mean gets a delay buffer at its clock pin,
# ahead of the repairs below, which then time it.
set early_aim   25.0
set clock_delay BUFx2_ASAP7_75t_SL
set port_pins [port_register_pins]
set port_arrivals [lmap pin $port_pins { clock_arrival $pin slow }]
set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
set early {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet "[string map {[ \\[ ] \\] * \\* ? \\?} [$inst getName]]/CLK"]
    if {$pin eq ""} continue
    set arrival [clock_arrival $pin slow]
    if {$arrival ne "" && $port_mean - $arrival > $early_aim} { lappend early $pin }
}
puts [format "eco: %d registers clocked over %.0f ps before the port registers' mean of %.1f ps" \
    [llength $early] $early_aim $port_mean]

# The tree builder balances a gated branch with a string of single-load
# buffers, and the collector's entry slots came out 37 ps after the mean in
# S27, two of them scan chain ends and so port registers. Above each port
# register clocked more than 30 ps after the mean, the nearest buffer that
# drives a single buffer is taken out.
set late_aim 30.0
set late {}
foreach pin $port_pins arrival $port_arrivals {
    if {$arrival - $port_mean <= $late_aim} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            if {[$inst getName] ni $late} { lappend late [$inst getName] }
            break
        }
        set net [[$inst findITerm A] getNet]
    }
}
puts [format "eco: %d clock buffers taken out above port registers clocked over %.0f ps after the mean" \
    [llength $late] $late_aim]

if {[llength $early] || [llength $late]} {
    global_route -start_incremental
    set touched {}
    foreach name $late {
        set inst   [$block findInst $name]
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        lappend touched $input
        if {[$output getWire] ne "NULL"} { odb::dbWire_destroy [$output getWire] }
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    set held [lmap inst [$block getInsts] { if {[$inst getPlacementStatus] ne "PLACED"} continue; set inst }]
    foreach pin $early {
        set db_pin [sta::sta_to_db_pin $pin]
        lappend touched [$db_pin getNet]
        lassign [$db_pin getAvgXY] found x y
        insert_buffer -buffer_cell $clock_delay -load_pins $pin \
            -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
            -buffer_name clk_early_delay -net_name clk_early_delay
    }
    foreach inst $held { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -verbose 1
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# scan_en and test_mode are held by case analysis in both modes, which keeps
# repair off the nets behind them. Placement repair releases them too, but
# reads test_mode's reset bypass under the limit on its wire estimate, and
# the routed net was 391 ps against 320 (R49). They are released here while
# the limits are repaired on the extracted wires.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_routed_limits $platform/rcx_patterns.rules
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Sign-off's extraction read a child input 7 ps slower than this session's
# (S18: -2.1 ps against +4.9 ps), so setup is repaired with room for that,
# after the hold buffers, which may take setup slack from the child inputs.
repair_routed_hold 2 $platform/rcx_patterns.rules
repair_routed_setup 15 $platform/rcx_patterns.rules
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
write_db  $build/eco.odb
write_def $build/eco.def

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_slack $report_dir/eco_slack.rpt $top_corners
report_top_clock $report_dir/eco_clock.rpt $top_corners $tile_insertion
write_route_summary $report_dir/eco_summary.txt $violations $top_corners

if {$violations} { error "eco: $violations violations after repair" }
