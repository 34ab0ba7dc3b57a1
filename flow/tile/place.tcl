# =============================================================================
# place.tcl : tile placement, scan stitching and timing repair
# =============================================================================

source flow/tile/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/edge_registers.tcl
source $flow_dir/common/vt_share.tcl
source $flow_dir/../tools/pnr_hooks.tcl

read_platform_libs
read_db $build_dir/pdn.odb
read_sdc $sdc_file
set_platform_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set_repair_prices $repair_area_per_period

# -----------------------------------------------------------------------------
# Port buffers and hop registers
# -----------------------------------------------------------------------------
# scan_en is held by case analysis in both modes, which keeps the port
# buffer and repair off it: its 18,000 scan enables then hung on the pin and
# broke the slew limit by 130 ps in sign-off runs S3 and S6. It is released
# until repair has built its tree.
# Without output buffers a feedthrough register at the input edge drove the
# whole tile's width and the neighbour's input, 387 ps of slew at the block
# in S13, and setup repair removed six input buffers in R41. Every port keeps
# its buffer, and the nets between port and buffer are held against repair.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
set_dont_touch [get_nets -of_objects [get_ports {load_* refl_* unload_* ret_*}]]
place_edge_registers {load_* refl_* unload_* ret_*}

# -----------------------------------------------------------------------------
# Global placement and scan chains
# -----------------------------------------------------------------------------
set storage_flops [get_cells -filter "is_sequential" {u_store.* u_return_buffer.* u_forward_buffer.*}]
set_placement_padding -instances $storage_flops -left $storage_padding -right $storage_padding
puts "place: [llength $storage_flops] storage flops padded by $storage_padding sites"

global_placement -timing_driven -density $place_density -random_seed $place_seed
scan_stitch_chains $scan_chains

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
improve_placement

estimate_parasitics -placement
repair_timing -setup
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
