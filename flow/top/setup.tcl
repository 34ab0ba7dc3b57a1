# =============================================================================
# setup.tcl : views and routing setup of the top
# =============================================================================

set_thread_count 4

source [file join [file dirname [info script]] .. common platform.tcl]
set platform $platform_dir
set build    $::env(TOP_BUILD)
file mkdir $build

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
read_platform_lefs
read_lef $lef_dir/fakeram_256x64.lef
read_lef $::env(TILE_LEF)
read_platform_libs
read_liberty $lib_dir/fakeram_256x64.lib

# -----------------------------------------------------------------------------
# Routing limits and wire values
# -----------------------------------------------------------------------------
set signal_layers M2-M7
set clock_layers  M4-M7

proc load_stage {stage} {
  global build
  read_db $build/$stage.odb
  set_platform_rc
  # The platform leaves M8 and M9 without resistance, which stops any drop
  # analysis of the grid, so the extraction rules' values are set here.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  if {[info exists ::env(TOP_SDC)] && [file exists $::env(TOP_SDC)]} {
    read_sdc $::env(TOP_SDC)
  }
}
