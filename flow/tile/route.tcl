# =============================================================================
# route.tcl : tile global and detailed routing, fill
# =============================================================================

source flow/tile/setup.tcl
source $flow_dir/tile/corners.tcl
source $flow_dir/common/vt_share.tcl
source $flow_dir/../tools/pnr_hooks.tcl

set corners {slow fast}
read_corner_libs $corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_platform_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_prices $repair_area_per_period
set_thread_count $route_threads

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
set congestion_file $report_dir/groute_congestion.rpt
file delete $congestion_file
global_route -allow_congestion -verbose -congestion_report_file $congestion_file

estimate_parasitics -global_routing
report_stage groute
report_corner_slack $report_dir/groute_slack.rpt $corners
write_db $build_dir/groute.odb

# Detailed routing does not start on a congested route. The router accepts
# one so that the figures above are still written.
proc stop_on_overflow {file} {
    set overflow [marker_count $file]
    if {$overflow} { error "route: $overflow congested gcell edges after global routing" }
}
stop_on_overflow $congestion_file

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------
# Setup repair swaps freely to SLVT: with the 365 ps hop budgets it took
# the share from 35% to 45%, so the share is brought back before hold repair.
global_route -start_incremental
repair_timing -setup
hold_slvt_share $slvt_cap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
stop_on_overflow $congestion_file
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
write_db  $build_dir/route.odb
write_def $build_dir/route.def

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corner_slack $report_dir/route_slack.rpt $corners
report_clock_tree $report_dir/route_clock.rpt $corners
report_wire_length -summary -detailed_route
report_design_area

write_route_summary $report_dir/route_summary.txt $violations $corners
