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
