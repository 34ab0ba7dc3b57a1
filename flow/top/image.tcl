# =============================================================================
# image.tcl : layout picture of a top stage from its DEF
# =============================================================================

source [file join [file dirname [info script]] .. common platform.tcl]

read_platform_lefs
read_lef $lef_dir/fakeram_256x64.lef
read_lef $::env(TILE_LEF)
read_def $::env(IMAGE_DEF)

# The straps are taken out of this copy because they would cover the cells.
foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
# um per pixel: fine for the reports, coarse for the README's picture
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
save_image -resolution $resolution $::env(IMAGE_PNG)
