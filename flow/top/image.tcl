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
save_image -resolution 0.25 $::env(IMAGE_PNG)
