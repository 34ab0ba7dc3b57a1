# =============================================================================
# floorplan.tcl : top outline, tile row, SRAMs and ports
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
set strip_grid  0.192   ;# whole M4 and M6 tracks
set core_margin 1.08    ;# keeps the straps clear of the ports
set channel     5.0     ;# least channel between tiles
set end_gap     16.0    ;# load and unload wires, tie cells of the end tiles
set strip_min   48.0    ;# SRAMs and the band above them
set pockets     {2 3 3} ;# shares of the free width under tiles 0 and 1
set back_gap    5.4     ;# between two SRAMs back to back, no rows
set edge_clear  0.096   ;# two M4 tracks free below each SRAM
set row_halo_x  2.7     ;# over half a channel, so no row is left in one
set row_halo_y  1.08

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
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
set row_x      [snap_up [expr {$core_margin + $end_gap}] $grid_x]
set row_right  [expr {$row_x + 7 * $tile_pitch + $tile_w}]
set die_w      [snap_up [expr {$row_right + $end_gap + $core_margin}] 0.054]

set ram_y      [snap_up $core_margin $grid_y]
set ram_top    [expr {$ram_y + $ram_h}]
set strip      [snap_up [expr {max($strip_min, $ram_top + $row_halo_y)}] $strip_grid]
set die_h      [snap_up [expr {$strip + $tile_h + $core_margin}] 0.27]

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
# SRAMs in the strip
# -----------------------------------------------------------------------------
# The SRAM's pins lie along its left edge in R0 and its right edge in MY.
# Each child pair faces a pocket of its own, where its intake writes and
# the loader reads, and the pocket left of the first pair holds the port
# registers and the loader's outputs below tile 0's load pins. The three
# pockets share the width under tiles 0 and 1 that the SRAMs leave.
set back [snap_up $back_gap $grid_x]
set free [expr {$tile_pitch + $tile_w - 4 * $ram_w - $back}]
lassign [lmap share $pockets {snap_down [expr {$free * $share / double([tcl::mathop::+ {*}$pockets])}] $grid_x}] \
  front pocket(c0) pocket(c1)
set x [expr {$row_x + $front}]
foreach {owner left right} {c0 c0_ram0 c0_ram1 c1 c1_ram0 c1_ram1} {
  place_macro -macro_name [[dict get $rams $left] getName] \
    -location [list $x $ram_y] -orientation MY -exact
  set x [snap_up [expr {$x + $ram_w + $pocket($owner)}] $grid_x]
  place_macro -macro_name [[dict get $rams $right] getName] \
    -location [list $x $ram_y] -orientation R0 -exact
  set x [snap_up [expr {$x + $ram_w + $back}] $grid_x]
}

# The result SRAMs face each other across one pocket under tile 7, where
# the collector writes and reads them, as the child pairs do. The end band
# beside them stays free for the unload wires and the parent port. Both
# facing left, the collector gathered between them on the tile of the plan
# and stood behind u_res_ram0.
set result_pocket [snap_down [expr {$tile_w - 2 * $ram_w - 2 * $back}] $grid_x]
set x [snap_down [expr {$row_right - $ram_w - $back}] $grid_x]
place_macro -macro_name [[dict get $rams res_ram1] getName] \
  -location [list $x $ram_y] -orientation R0 -exact
set x [snap_down [expr {$x - $result_pocket - $ram_w}] $grid_x]
place_macro -macro_name [[dict get $rams res_ram0] getName] \
  -location [list $x $ram_y] -orientation MY -exact

# A turned SRAM would put its pins on a short edge, across the strip.
dict for {name inst} $rams {
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    error "floorplan: SRAM [$inst getName] placed [$inst getOrient], not upright"
  }
}
set child_right [expr {[[[dict get $rams c1_ram1] getBBox] xMax] / double($dbu)}]
set result_left [expr {[[[dict get $rams res_ram0] getBBox] xMin] / double($dbu)}]
if {$child_right > $row_x + $tile_pitch + $tile_w + 1e-3 || $result_left < $row_x + 7 * $tile_pitch - 1e-3} {
  error "floorplan: SRAMs reach beyond tiles 0 and 1 or tile 7"
}

# The kit's SRAM has no layout, so the checks draw its abstract pins as
# metal. There an M4 wire along the SRAM's lower edge merges the lowest
# supply stripe with the pin on that stripe's track and leaves a 24 nm notch
# (M4.S.4). The two M4 tracks below each SRAM are therefore blocked. The
# blockage, which the router takes for wide metal, ends 72 nm below the
# lowest pin and leaves that pin's own wire its spacing.
set m4 [[ord::get_db_tech] findLayer M4]
dict for {name inst} $rams {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m4 [$box xMin] [expr {[$box yMin] - round($edge_clear * $dbu)}] \
    [$box xMax] [expr {[$box yMin] - round(0.024 * $dbu)}]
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
set port_top [expr {$ram_top - 0.5}]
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
