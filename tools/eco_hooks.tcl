# =============================================================================
# eco_hooks.tcl : router commands for setup repair on a routed top
# =============================================================================

# -----------------------------------------------------------------------------
# Setup repair on a routed database
# -----------------------------------------------------------------------------
# The placement's repair prices let the worst ends stand where they miss by
# far; here every end is repaired, for any gain. No hold repair is made, and
# the changed nets are routed again and extracted.
proc repair_routed_setup {setup_margin extraction_rules} {
    set_opt_config -close_reachable 0
    repair_routed_timing -setup_margin $setup_margin -skip_hold -all_gains \
        -extract_args [list -ext_model_file $extraction_rules]
}
