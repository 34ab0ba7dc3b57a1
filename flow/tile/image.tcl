# =============================================================================
# image.tcl : picture of the routed tile from its DEF
# =============================================================================

source [file join [file dirname [info script]] .. common platform.tcl]

read_platform_lefs
read_def $::env(IMAGE_DEF)

# The display controls are not available without the GUI, so the supply
# wires and pins are removed from this session's copy to show the cells and
# signal wires.
foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
}
save_image -resolution 0.08 $::env(IMAGE_PNG)
