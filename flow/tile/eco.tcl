# =============================================================================
# eco.tcl : tile hold repair on the routed database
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
# rounds spend nothing on it. The 5 ps of hold margin cover the difference
# between the router's extraction and sign-off's. Hold buffers may take setup
# slack from the hop inputs that miss setup already, since a hold miss cannot
# be cured by a slower clock and a setup miss can.
remove_fillers
repair_routed_hold 5 $platform_dir/rcx_patterns.rules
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
report_corner_slack $report_dir/eco_slack.rpt $corners
report_clock_tree $report_dir/eco_clock.rpt $corners
report_stage eco
write_route_summary $report_dir/eco_summary.txt $violations $corners
