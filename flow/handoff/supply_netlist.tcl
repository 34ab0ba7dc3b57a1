# =============================================================================
# supply_netlist.tcl : final netlist with supply pins
# =============================================================================

if {$::env(NETLIST_LEVEL) eq "qrd_tile"} {
    source flow/tile/setup.tcl
    set build $build_dir
} else {
    source flow/top/setup.tcl
}

# The same cells as final.v, so that the two differ only in their supply pins
read_db $build/final.odb
write_verilog -include_pwr_gnd -remove_cells [list TAPCELL_* {*}$fill_cells] $build/final_pg.v
