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

# -----------------------------------------------------------------------------
# Constraints for the timing views
# -----------------------------------------------------------------------------
# The timing model would count the driving cell into every arc from a port,
# so the views are written from a copy of the SDC without it.
set source [open $::env(TOP_SDC) r]
set copy   [open $build/cardoon_qrd_views.sdc w]
foreach line [split [string trimright [read $source] \n] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $copy $line
}
close $source
close $copy
