# =============================================================================
# corner_timing.tcl : routed tile slack at one corner
# =============================================================================
# One session a corner, as sign-off reads it. With both corners loaded, the
# port budgets' reference register is chosen for both at once, and fast-corner
# hold on the hop inputs read 5.6 ps worse than sign-off's (run R36, S11).

source flow/tile/setup.tcl
source $flow_dir/tile/corners.tcl

set corner $::env(TIMING_CORNER)
read_corner_libs [list $corner]
read_db $build_dir/eco.odb

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read, so the wires come first.
set ::clock_tree_built 1
read_spef $build_dir/eco.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]

report_corner_slack $report_dir/eco_slack_$corner.rpt [list $corner]
write_corner_summary $report_dir/eco_timing_$corner.txt [list $corner]
