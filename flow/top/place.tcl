# =============================================================================
# place.tcl : global and detailed placement of the top cells
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# One site either side of every cell thins the pins of the dense intake
# logic, which otherwise left single tracks of global-route overflow in the
# strip.
set_placement_padding -global -left 1 -right 1

# Most of the top is free area, so a low target keeps each unit gathered near
# its SRAM or tile edge instead of spreading it over the strip.
set density 0.60
if {[info exists ::env(TOP_SDC)] && [file exists $::env(TOP_SDC)]} {
  global_placement -timing_driven -routability_driven -density $density
} else {
  global_placement -routability_driven -density $density
}

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports and database
# -----------------------------------------------------------------------------
report_design_area
if {[llength [all_clocks]] > 0} {
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
}

write_db  $build/place.odb
write_def $build/place.def
