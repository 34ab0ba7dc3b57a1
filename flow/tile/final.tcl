# =============================================================================
# final.tcl : tile final database, netlist, abstract and parasitics
# =============================================================================

source flow/tile/setup.tcl

read_platform_libs
read_db $build_dir/eco.odb

# -----------------------------------------------------------------------------
# Database and netlist
# -----------------------------------------------------------------------------
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list TAPCELL_* {*}$fill_cells] $build_dir/final.v

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Taken from the routed design, with the M6 straps as supply pins, in place
# of the one written at placement.
write_abstract_lef -bloat_occupied_layers $build_dir/qrd_tile.lef

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# -----------------------------------------------------------------------------
# Constraints for the timing views
# -----------------------------------------------------------------------------
# The timing model would count the driving cell into every arc from a port,
# so the views are written from a copy of the SDC without it.
set source [open $sdc_file r]
set copy   [open $build_dir/qrd_tile_views.sdc w]
foreach line [split [string trimright [read $source] \n] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $copy $line
}
close $source
close $copy
