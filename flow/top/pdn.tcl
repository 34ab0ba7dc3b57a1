# =============================================================================
# pdn.tcl : top power grid from M1 rails to M9 pins
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/floorplan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Block grid
# -----------------------------------------------------------------------------
# M5 and M6 stop at the tiles, whose own M6 straps are their supply pins.
# M7 crosses every tile strap, and M8 and M9 cover the whole block. With M9
# every 43.2 um the SRAMs in the strip stood up to 21 um from the nearest
# strap and dropped 2.35% on VDD and 2.63% on VSS at u_c1_ram0 (S13), over
# the block's 2%, so M9 runs every 21.6 um.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32  -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 8.0

# Vias above M6 need a wider cut pitch than the default arrays, which break
# the V6 and V8 spacing rules of the ASAP7 deck.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
# The halo keeps the block's M5 and M6 straps clear of the tiles' M6
# obstruction. Without it a strap in a channel began 54 nm from tile 5's
# edge, within the M6 spacing.
define_pdn_grid -name tiles -macro -cells qrd_tile -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# The SRAM supplies are M4 stripes, so M5, M6 and M7 straps are laid over
# each one and joined to the block's M8. The block's M7 alone crossed an
# SRAM once or twice.
define_pdn_grid -name rams -macro -cells fakeram_256x64 -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {2.0 1.0 2.0 1.0}
add_pdn_stripe -grid rams -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid rams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid rams -layer M7 -width 0.544 -spacing 0.32  -pitch 5.4  -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid rams -layers {M7 M8}

pdngen

# -----------------------------------------------------------------------------
# Checks and database
# -----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $build/pdn.odb
write_def $build/pdn.def
