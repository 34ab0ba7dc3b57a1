# =============================================================================
# setup.tcl : tile settings shared by every stage
# =============================================================================

set flow_dir   [file dirname [file dirname [file normalize [info script]]]]
set build_dir  [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/qrd_tile"}]
set report_dir $build_dir/reports
file mkdir $report_dir

source $flow_dir/common/platform.tcl
source $flow_dir/common/reports.tcl

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set top_name   qrd_tile
set sdc_file   constraints/qrd_tile_func.sdc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The planned 68% does not route. The reflector buffers and the column store
# crowd their bands with read and write selects, so that with the RTL of
# ea16e72 the router stalled at 6,500 violations at 50% and closed at 44%,
# and with the shorter turnarounds of 943030c it left 17,000 at 44% and
# closed only at 40% (runs/tile_route_utilization.rst).
set utilization   0.40
# Timing repair and hold buffers grew the placed cell area by 7% over the
# floorplan's estimate (68.3% at floorplan, 73.2% placed), so the core is
# sized for that growth and the placed tile lands at the target.
set repair_growth 1.07
set aspect        3.0
set core_margin   0.54
set site_name     asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_L
set tap_distance  25

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set signal_layers  M2-M6
set edge_pin_layer M4
set foot_pin_layer M5

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
set dont_use_cells {
    DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL* ICGx*DC_*
    *x1p*_ASAP7* *xp*_ASAP7*
}
set slvt_cap     0.35
set scan_chains  4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density 0.45
set place_seed    1

# Sites kept free beside each flop of the column store and the reflector
# buffers. Each of them carries its write data, a read select and a gated
# clock, which is more wire than its own width holds: with 365 ps hop budgets
# and no padding, 13,800 router violations were left in those two bands.
set storage_padding 1

# Setup repair may rebuild logic and swap pins, and the tile has room, so one
# percent of the period is priced at 20% of cell area.
set repair_area_per_period 20

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The skew bound keeps the hop registers near the mean arrival that the port
# budgets count from. Without it the tree builder trades skew for slack.
# SLVT buffers take about 30 ps off the insertion that LVT ones give, for
# under 1% of the cells.
set clock_layers      M4-M5
set clock_buffers     {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew    30
set hold_margin       10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# The detailed router's result depends on its thread count, which is pinned
# here so that a run repeats on any machine.
set route_threads 6

# Each flavour needs fillers of its own implant beside it
set fill_cells {}
foreach flavour {L R SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
