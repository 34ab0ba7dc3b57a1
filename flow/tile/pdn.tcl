# =============================================================================
# pdn.tcl : tile power grid, rails to M6 supply pins
# =============================================================================

source flow/tile/setup.tcl

read_platform_libs
read_db $build_dir/floorplan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows. The M5 and M6 straps share one pitch so
# that the top's M7 straps can land on the tile's M6 pins in every tile alike.
set strap_pitch 5.4

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
write_db  $build_dir/pdn.odb
write_def $build_dir/pdn.def
