# =============================================================================
# floorplan.tcl : top outline, tile row, SRAM columns and ports
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scan.tcl

read_verilog $::env(TOP_NETLIST)
link_design cardoon_qrd

# -----------------------------------------------------------------------------
# Sizes in um (derived in the floorplan document, section 2)
# -----------------------------------------------------------------------------
set grid_x      0.432   ;# site, M3 and M5 pitches
set grid_y      0.048   ;# M4 pitch, so the SRAM and tile edge pins land on tracks
set core_margin 1.08    ;# keeps the straps clear of the ports
set channel     5.0     ;# least channel between tiles
set end_gap     16.0    ;# SRAM column to the end tile, with room for hold buffers
set port_band   12.96   ;# child and parent ports, below the result column
set strip_min   18.72   ;# least strip, for the wires that cross under tile 0
set sram_gap    0.48    ;# between stacked SRAMs
set row_halo_x  2.7     ;# over half a channel, so no row is left in one
set row_halo_y  1.08

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Macros by query
# -----------------------------------------------------------------------------
set tiles {}
set rams  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "qrd_tile"} {
    regexp {tile(\d+)} [$inst getName] -> index
    lappend tiles [list $index $inst]
  } elseif {[$master getName] eq "fakeram_256x64"} {
    regexp {(c0|c1|res)_ram(\d)} [$inst getName] -> owner index
    dict set rams ${owner}_ram$index $inst
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
if {[llength $tiles] != 8 || [dict size $rams] != 6} {
  error "floorplan: expected 8 tiles and 6 SRAMs, found [llength $tiles] and [dict size $rams]"
}

set tile_master [[lindex $tiles 0] getMaster]
set tile_w [expr {[$tile_master getWidth] / double($dbu)}]
set tile_h [expr {[$tile_master getHeight] / double($dbu)}]
set ram_master [[dict get $rams c0_ram0] getMaster]
set ram_w [expr {[$ram_master getWidth] / double($dbu)}]
set ram_h [expr {[$ram_master getHeight] / double($dbu)}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
set tile_pitch [snap_up [expr {$tile_w + $channel}] $grid_x]
set ram_pitch  [snap_up [expr {$ram_h + $sram_gap}] $grid_y]
set row_x      [snap_up [expr {$core_margin + $ram_w + $end_gap}] $grid_x]
set row_right  [expr {$row_x + 7 * $tile_pitch + $tile_w}]
set die_w      [snap_up [expr {$row_right + $end_gap + $ram_w + $core_margin}] 0.054]

set ram_y      [snap_up [expr {$core_margin + $port_band}] $grid_y]
set column_h   [expr {3 * $ram_pitch + $ram_h}]
set column_top [expr {$ram_y + $column_h}]
set strip      [snap_up [expr {max($strip_min, $column_top - $tile_h)}] $grid_y]
set die_h      [snap_up [expr {max($strip + $tile_h, $column_top) + $core_margin}] 0.27]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Tile row
# -----------------------------------------------------------------------------
set x $row_x
foreach tile $tiles {
  place_macro -macro_name [$tile getName] -location [list $x $strip] -orientation R0 -exact
  set x [expr {$x + $tile_pitch}]
}

# Channels carry only the straight hop wires, so no top cell may enter them.
for {set t 0} {$t < 7} {incr t} {
  set left  [expr {$row_x + $t * $tile_pitch + $tile_w}]
  set right [expr {$row_x + ($t + 1) * $tile_pitch}]
  create_blockage -region [list $left $strip $right [expr {$strip + $tile_h}]]
}

# -----------------------------------------------------------------------------
# SRAM columns
# -----------------------------------------------------------------------------
# Child SRAMs stand at the left edge with their pins turned towards tile 0,
# flush with the top of the tile row. Below them the intakes and the loader
# then sit beside the child ports and tile 0's load pins, instead of spilling
# into the strip and routing back round the corner under tile 0.
set y [expr {max($ram_y, floor(($strip + $tile_h - $column_h) / $grid_y + 1e-6) * $grid_y)}]
foreach name {c0_ram0 c0_ram1 c1_ram0 c1_ram1} {
  place_macro -macro_name [[dict get $rams $name] getName] \
    -location [list $core_margin $y] -orientation MY -exact
  set y [expr {$y + $ram_pitch}]
}

# Result SRAMs stand at the right edge with their pins facing tile 7.
set y $ram_y
foreach name {res_ram0 res_ram1} {
  place_macro -macro_name [[dict get $rams $name] getName] \
    -location [list [expr {$die_w - $core_margin - $ram_w}] $y] -orientation R0 -exact
  set y [expr {$y + $ram_pitch}]
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $row_halo_x \
  -halo_width_y $row_halo_y

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
set port_top [expr {$ram_y - 0.5}]
set middle   [expr {$die_w / 2}]

place_pin -pin_name clk   -layer M5 -location {1.164 0} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location {1.644 0} -force_to_die_boundary

set_io_pin_constraint -region left:0.5-$port_top \
  -pin_names [get_ports {child0_* child1_*}]
set_io_pin_constraint -region right:0.5-$port_top \
  -pin_names [get_ports {parent_*}]
set_io_pin_constraint -region bottom:[expr {$middle - 50}]-[expr {$middle + 50}] \
  -pin_names [get_ports {ahb_* irq hclk hresetn scan_en test_mode scan_in* scan_out*}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
scan_swap_flops

# -----------------------------------------------------------------------------
# Figures and database
# -----------------------------------------------------------------------------
set tile_area    [expr {8 * $tile_w * $tile_h}]
set channel_area [expr {7 * ($tile_pitch - $tile_w) * $tile_h}]
set top_area     [expr {$die_w * $die_h - $tile_area - $channel_area}]
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f, strip %.2f um" \
        $die_w $die_h [expr {$die_w / $die_h}] $strip]
puts [format "floorplan: tile %.3f x %.3f um, channel %.3f um, top area %.0f um2" \
        $tile_w $tile_h [expr {$tile_pitch - $tile_w}] $top_area]

write_db  $build/floorplan.odb
write_def $build/floorplan.def
