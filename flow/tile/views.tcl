# =============================================================================
# views.tcl : tile Liberty view of one corner
# =============================================================================
# One session a corner: with several corners loaded, every view would take
# the slow corner's clock-to-output.

source flow/tile/setup.tcl
source $flow_dir/tile/corners.tcl

set corner $::env(VIEW_CORNER)
read_corner_libs [list $corner]
read_db $build_dir/final.odb

# The wires come before the constraints, which pick the port budgets'
# reference register as they are read.
set ::clock_tree_built 1
read_spef $build_dir/final.spef
read_sdc $build_dir/qrd_tile_views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name qrd_tile_$corner -cell_name $top_name \
    $build_dir/${top_name}_$corner.lib
