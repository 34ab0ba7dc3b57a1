# =============================================================================
# cts.tcl : tile clock tree and repair at both corners
# =============================================================================

source flow/tile/setup.tcl
source $flow_dir/tile/corners.tcl
source $flow_dir/common/vt_share.tcl
source $flow_dir/../tools/pnr_hooks.tcl

set corners {slow fast}
read_corner_libs $corners
read_db $build_dir/place.odb
read_sdc $sdc_file
set_platform_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_prices $repair_area_per_period

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
clock_tree_synthesis -max_skew $clock_max_skew \
    -root_buf $clock_root_buffer -buf_list $clock_buffers

# The port budgets count from the mean arrival at the registers, which exists
# only now. The SDC is read again so that every port delay takes it.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_tree $report_dir/cts_clock.rpt $corners

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
hold_slvt_share $slvt_cap
check_placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage cts
report_corner_slack $report_dir/cts_slack.rpt $corners

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
