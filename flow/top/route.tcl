# =============================================================================
# route.tcl : top global and detailed routing, fill
# =============================================================================

set top_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/top/clock_figures.tcl
source $flow_dir/../tools/pnr_hooks.tcl

set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_prices $repair_area_per_period
# 15% of each layer is held back. The top uses at most an eighth of any
# layer, but over the SRAMs their M6 straps leave a gcell one to four
# tracks, and wires that cross an SRAM run there.
set_global_routing_layer_adjustment M2-M7 0.15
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
# Global route
# -----------------------------------------------------------------------------
set congestion_file $report_dir/groute_congestion.rpt
file delete $congestion_file
global_route -allow_congestion -verbose -congestion_report_file $congestion_file

estimate_parasitics -global_routing
read_port_budgets
report_stage groute
report_corner_slack $report_dir/groute_slack.rpt $top_corners

# Detailed routing does not start on a congested route. The router accepts
# one so that the figures above are still written.
if {[marker_count $congestion_file]} {
    error "route: [marker_count $congestion_file] congested gcell edges after global routing"
}

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
if {[marker_count $congestion_file]} {
    error "route: [marker_count $congestion_file] congested gcell edges after repair"
}
check_placement

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
set drc_file $report_dir/route_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -verbose 1
set violations [marker_count $drc_file]
puts "route: $violations violations after detailed routing"

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
# Saved ahead of extraction, which drops the router's patches.
write_db  $build/route.odb
write_def $build/route.def

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_port_budgets
report_corner_slack $report_dir/route_slack.rpt $top_corners
report_top_clock $report_dir/route_clock.rpt $top_corners $tile_insertion
report_wire_length -summary -detailed_route
report_design_area
write_route_summary $report_dir/route_summary.txt $violations $top_corners

# A route with violations is saved for inspection, and the stage fails
if {$violations} { error "route: $violations violations after detailed routing" }
