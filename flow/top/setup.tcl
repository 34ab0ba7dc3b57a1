# =============================================================================
# setup.tcl : views and routing setup of the top
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/reports.tcl
set platform   $platform_dir
set build      $::env(TOP_BUILD)
set report_dir $build/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
read_platform_lefs
read_lef $lef_dir/fakeram_256x64.lef
read_lef $::env(TILE_LEF)

# The tile's timing views, once the tile flow has written them. Until then
# the tile is a box without timing, and its clock pins are balanced by the
# insertion figure of the clock tree settings below.
proc tile_view {corner} {
    set dir [expr {[info exists ::env(TILE_VIEW_DIR)] ? $::env(TILE_VIEW_DIR) : ""}]
    set file [file join $dir qrd_tile_$corner.lib]
    expr {$dir ne "" && [file exists $file] ? $file : ""}
}

# A stage that times two corners sets top_corners before it sources this file.
if {[info exists top_corners]} {
    source $flow_dir/tile/corners.tcl
    read_corner_libs $top_corners
    foreach corner $top_corners {
        read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
        if {[tile_view $corner] ne ""} { read_liberty -corner $corner [tile_view $corner] }
    }
} else {
    read_platform_libs
    read_liberty $lib_dir/fakeram_256x64.lib
    if {[tile_view slow] ne ""} { read_liberty [tile_view slow] }
}

# -----------------------------------------------------------------------------
# Routing limits and wire values
# -----------------------------------------------------------------------------
set signal_layers M2-M7
set clock_layers  M4-M7

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
set dont_use_cells {
    DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL* ICGx*DC_*
    *x1p*_ASAP7* *xp*_ASAP7*
}
set slvt_cap 0.35

# The top is mostly free rows, so setup repair prices one percent of the
# period at 20% of cell area, as in the tile.
set repair_area_per_period 20

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Chains 0 to 31 belong to the tiles. The top's own run across the block by
# x, so each clk chain keeps to one end or the strip's middle.
set scan_chains {clk {32 3} hclk {35 1}}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The tile's own insertion by corner, measured on its clock tree (means of
# 287.5 ps at SS and 199.7 ps at FF). The tree reaches the tile clock pins
# this much earlier than the top's registers.
set tile_insertion    {slow 288 fast 200}
set clock_buffers     {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set trunk_buffer      BUFx16f_ASAP7_75t_SL
# At 110 um the last split of the tile branch (60 um) took a buffer of its
# own and put the deepest tile register at 656 ps. 125 um leaves it none.
set trunk_step        125.0
set clock_max_skew    40
set hold_margin       10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# The detailed router's result depends on its thread count, which is pinned
# here so that a run repeats on any machine.
set route_threads 3

# Each flavour needs fillers of its own implant beside it
set fill_cells {}
foreach flavour {L R SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. Without wires that is another
# register, so a stage reads them again once it has parasitics.
proc read_port_budgets {} {
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}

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
