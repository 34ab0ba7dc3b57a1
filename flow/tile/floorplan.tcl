# =============================================================================
# floorplan.tcl : tile outline, rows, taps, pins and scan swap
# =============================================================================

source flow/tile/setup.tcl
source $flow_dir/common/scan.tcl

read_platform_lefs
read_platform_libs
read_verilog $build_dir/synth.v
link_design $top_name
read_sdc $sdc_file
set_platform_rc

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The core holds the synthesized cells, with every plain flop at the size of
# its scan twin and the growth that repair brings, at the target utilization
# and a 1:3 width to height.
set block [ord::get_db_block]
set db    [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin_name [$master getName]]
    if {$twin_name ne ""} { set master [$db findMaster $twin_name] }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

set site       [[$db findMaster $tap_cell] getSite]
set row_height [expr {[$site getHeight] / 1000.0}]
set site_width [expr {[$site getWidth] / 1000.0}]
set core_area  [expr {$cell_area * $repair_growth / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set sites      [expr {int(ceil($core_width / $site_width))}]
set rows       [expr {int(ceil($core_width * $aspect / $row_height))}]
if {$rows % 2} { incr rows }

# The margin is a whole number of rows and sites, so the rows and the
# platform's tracks share the die's origin.
set core_ux [expr {$core_margin + $sites * $site_width}]
set core_uy [expr {$core_margin + $rows * $row_height}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
    -core_area [list $core_margin $core_margin $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
puts [format "floorplan: cells %.1f um2, core %.2f x %.2f um (%d rows of %d sites)" \
    $cell_area [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}] $rows $sites]

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
source flow/tile/pins.tcl

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
scan_swap_flops

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
report_stage floorplan 0
write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
