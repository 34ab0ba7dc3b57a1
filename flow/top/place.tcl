# =============================================================================
# place.tcl : top placement, scan stitching and timing repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scan.tcl
source $flow_dir/common/vt_share.tcl
source $flow_dir/../tools/pnr_hooks.tcl

load_stage pdn
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_prices $repair_area_per_period

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# The nets between port and buffer are held against repair, which had left
# parent_ready (R45) and rst_n (R77) without their buffers.
buffer_ports -inputs -outputs
set_dont_touch [get_nets -of_objects [get_ports {child* parent* ahb_* rst_n hresetn irq}]]

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# One site either side of every cell thins the pins of the dense intake
# logic, which otherwise left single tracks of global-route overflow in the
# strip.
set_placement_padding -global -left 1 -right 1

# Most of the top is free area, so a low target keeps each unit gathered near
# its SRAM or tile edge instead of spreading it over the strip.
global_placement -timing_driven -routability_driven -density 0.60

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
dict for {clock chains} $scan_chains {
    lassign $chains first count
    scan_stitch_chains $count -first_chain $first -clock $clock -bands columns -near_ports 1
}

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------
# scan_en and test_mode are held by case analysis in both modes, which
# keeps repair off their nets: the scan enables along the strip then read up
# to 436 ps of slew in S13, and test_mode's reset bypass 391 ps after that.
# They are released while repair builds their trees.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
hold_slvt_share $slvt_cap
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports and database
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage place
report_design_area

write_db  $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
