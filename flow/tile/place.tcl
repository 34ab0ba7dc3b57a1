# =============================================================================
# place.tcl : tile placement, scan stitching and timing repair
# =============================================================================

source flow/tile/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/edge_registers.tcl
source $flow_dir/common/vt_share.tcl

read_platform_libs
read_db $build_dir/pdn.odb
read_sdc $sdc_file
set_platform_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# -----------------------------------------------------------------------------
# Port buffers and hop registers
# -----------------------------------------------------------------------------
buffer_ports -inputs -outputs
place_edge_registers {load_* refl_* unload_* ret_*}

# -----------------------------------------------------------------------------
# Global placement and scan chains
# -----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed
scan_stitch_chains $scan_chains

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
hold_slvt_share $slvt_cap
check_placement

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage place
write_db  $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v

# Abstract for the top's floorplan until the routed view exists
write_abstract_lef -bloat_occupied_layers $build_dir/qrd_tile.lef
