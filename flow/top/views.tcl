# =============================================================================
# views.tcl : block Liberty view of one corner
# =============================================================================
# Each corner is written in a session of its own. With a second corner
# loaded, every view would carry the slow corner's clock-to-output.

set corner      $::env(VIEW_CORNER)
set top_corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]

# Without the tile's view the tiles would be boxes with no arcs, and the
# model would still be written.
if {[tile_view $corner] eq ""} {
    error "views: no qrd_tile_$corner.lib in the tile build folder"
}

set ::clock_tree_built 1
read_db $build/final.odb
read_spef $build/final.spef
read_sdc $build/cardoon_qrd_views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name cardoon_qrd_$corner -cell_name cardoon_qrd \
    $build/cardoon_qrd_$corner.lib
