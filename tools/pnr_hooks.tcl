# =============================================================================
# pnr_hooks.tcl : router commands outside OpenROAD's set
# =============================================================================
# The layout scripts call these procedures where OpenROAD has no command of
# its own for the step, so that a change of router touches only this file.

# -----------------------------------------------------------------------------
# Layers of given nets
# -----------------------------------------------------------------------------
proc route_nets_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# -----------------------------------------------------------------------------
# Hold repair on a routed database
# -----------------------------------------------------------------------------
# Setup is left alone (a setup aim far below the worst slack), and hold
# buffers may take setup slack from paths that miss setup already.
proc repair_routed_hold {hold_margin extraction_rules} {
    repair_routed_timing -setup_margin -1000 -hold_margin $hold_margin -all_gains \
        -hold_args {-allow_setup_violations} \
        -extract_args [list -ext_model_file $extraction_rules]
}

# -----------------------------------------------------------------------------
# Slew and load repair on a routed database
# -----------------------------------------------------------------------------
# Only the limits: no setup aim and no hold repair. The changed nets are
# routed again and extracted, as in the hold repair.
proc repair_routed_limits {extraction_rules} {
    repair_routed_timing -setup_margin -1000 -skip_hold \
        -extract_args [list -ext_model_file $extraction_rules]
}

# -----------------------------------------------------------------------------
# Prices of setup repair
# -----------------------------------------------------------------------------
# The core has room, so a percent of period is worth AREA_PER_PERIOD percent
# of cell area, and repair goes on closing the ends within reach where the
# worst stays missed.
proc set_repair_prices {area_per_period} {
    set_opt_config -area_per_period $area_per_period -close_reachable 1
}
