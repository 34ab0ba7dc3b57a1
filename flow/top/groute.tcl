# =============================================================================
# groute.tcl : global route of the top on M2 to M7
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage place
file mkdir $build/reports
file delete -force $build/reports/groute_congestion.rpt

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
# As in the route after the clock tree
set_global_routing_layer_adjustment M2-M7 0.15

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Overflow is allowed through to the report, so a congested floorplan still
# leaves its guides and congestion map for inspection.
global_route -verbose -allow_congestion \
  -congestion_report_file $build/reports/groute_congestion.rpt
write_guides $build/groute.guide

write_db  $build/groute.odb
write_def $build/groute.def
