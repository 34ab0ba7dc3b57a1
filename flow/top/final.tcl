# =============================================================================
# final.tcl : top final database, netlist, abstract and parasitics
# =============================================================================

set top_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Database and netlist
# -----------------------------------------------------------------------------
write_db  $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list TAPCELL_* {*}$fill_cells] $build/final.v

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Supply pins are the M9 straps; M8 and M9 carry nothing else.
write_abstract_lef -bloat_occupied_layers $build/cardoon_qrd.lef

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners take the same
# wires and differ in their cells, and one file serves both.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
