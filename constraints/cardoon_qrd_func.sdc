# =============================================================================
# cardoon_qrd_func.sdc : block constraints, functional mode
# =============================================================================
# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk  -period 709  [get_ports clk]
create_clock -name hclk -period 2857 [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays and checks carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x64]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set at_clk  [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]

# -----------------------------------------------------------------------------
# Child streams (clk)
# -----------------------------------------------------------------------------
set child_inputs  [get_ports {child0_valid child0_data[*] child0_last child1_valid child1_data[*] child1_last}]
set child_outputs [get_ports {child0_ready child1_ready}]

set_input_delay  {*}$at_clk -max 355 $child_inputs
set_input_delay  {*}$at_clk -min 0   $child_inputs
set_output_delay {*}$at_clk -max 355 $child_outputs
set_output_delay {*}$at_clk -min 0   $child_outputs

# -----------------------------------------------------------------------------
# Parent stream (clk)
# -----------------------------------------------------------------------------
set parent_inputs  [get_ports parent_ready]
set parent_outputs [get_ports {parent_valid parent_data[*] parent_last}]

set_input_delay  {*}$at_clk -max 320 $parent_inputs
set_input_delay  {*}$at_clk -min 0   $parent_inputs
set_output_delay {*}$at_clk -max 320 $parent_outputs
set_output_delay {*}$at_clk -min 0   $parent_outputs

# -----------------------------------------------------------------------------
# AHB-Lite, its reset and the interrupt (hclk)
# -----------------------------------------------------------------------------
set ahb_inputs  [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]

set_input_delay  {*}$at_hclk -max 1140 $ahb_inputs
set_input_delay  {*}$at_hclk -min 0    $ahb_inputs
set_output_delay {*}$at_hclk -max 1140 $ahb_outputs
set_output_delay {*}$at_hclk -min 0    $ahb_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# The chains carry no traffic in this mode, and their ports are driven and
# sampled only in shift. In func they get a token 1 ps, as the tile's strap
# does, so that every scan path keeps a bound of one cycle: a tile chain's
# port lies up to 900 um from the tile, which the child streams' share of
# the cycle cannot carry. Chain 35 is on hclk and keeps the AHB share.
set scan_clk_inputs  {}
set scan_clk_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend scan_clk_inputs  [get_ports "scan_in\[$chain\]"]
    lappend scan_clk_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$at_clk  -max 1    $scan_clk_inputs
set_input_delay  {*}$at_clk  -min 0    $scan_clk_inputs
set_output_delay {*}$at_clk  -max 1    $scan_clk_outputs
set_output_delay {*}$at_clk  -min 0    $scan_clk_outputs
set_input_delay  {*}$at_hclk -max 1140 [get_ports {scan_in[35]}]
set_input_delay  {*}$at_hclk -min 0    [get_ports {scan_in[35]}]
set_output_delay {*}$at_hclk -max 1140 [get_ports {scan_out[35]}]
set_output_delay {*}$at_hclk -min 0    [get_ports {scan_out[35]}]

# -----------------------------------------------------------------------------
# Compute reset
# -----------------------------------------------------------------------------
# rst_n is asynchronous to both clocks and reaches only the first stages of
# its two synchronizers. The bound keeps its wire to them short, and hold has
# no meaning on an asynchronous input.
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# -----------------------------------------------------------------------------
# Crossings between clk and hclk
# -----------------------------------------------------------------------------
# Every path into the first stage of a synchronizer crosses between the two
# asynchronous clocks. Each is bounded by one clk period, and hold has no
# meaning on it.

# CTRL.ENABLE, hclk to clk
set_max_delay 709 -ignore_clock_latency -to [get_pins u_crossing.u_enable_sync.stage1*/D]
set_false_path -hold -to [get_pins u_crossing.u_enable_sync.stage1*/D]

# CLEAR toggle, hclk to clk, and its acknowledge back
set_max_delay 709 -ignore_clock_latency -to [get_pins u_crossing.u_clear.u_sync.stage1*/D]
set_false_path -hold -to [get_pins u_crossing.u_clear.u_sync.stage1*/D]
set_max_delay 709 -ignore_clock_latency -to [get_pins u_crossing.u_clear.u_acknowledge_sync.stage1*/D]
set_false_path -hold -to [get_pins u_crossing.u_clear.u_acknowledge_sync.stage1*/D]

# Status acknowledge, hclk to clk
set_max_delay 709 -ignore_clock_latency -to [get_pins u_crossing.u_acknowledge_sync.stage1*/D]
set_false_path -hold -to [get_pins u_crossing.u_acknowledge_sync.stage1*/D]

# AHB reset seen by the compute side, hclk to clk. It leaves hclk on the edge
# that clears the CLEAR toggle, and the two bounds let the paths differ by up
# to one clk period, which the two registers behind the toggle's synchronizer
# cover.
set_max_delay 709 -ignore_clock_latency -to [get_pins u_reset.u_ahb_to_clk.stage1*/D]
set_false_path -hold -to [get_pins u_reset.u_ahb_to_clk.stage1*/D]

# Event toggles, clk to hclk, and their acknowledges back
set_max_delay 709 -ignore_clock_latency -to [get_pins u_crossing.g_event*.u_event.u_sync.stage1*/D]
set_false_path -hold -to [get_pins u_crossing.g_event*.u_event.u_sync.stage1*/D]
set_max_delay 709 -ignore_clock_latency -to [get_pins u_crossing.g_event*.u_event.u_acknowledge_sync.stage1*/D]
set_false_path -hold -to [get_pins u_crossing.g_event*.u_event.u_acknowledge_sync.stage1*/D]

# Status request, clk to hclk
set_max_delay 709 -ignore_clock_latency -to [get_pins u_crossing.u_request_sync.stage1*/D]
set_false_path -hold -to [get_pins u_crossing.u_request_sync.stage1*/D]

# Held status data, clk to hclk. The data is stable for the whole handshake,
# and the bound keeps its skew under the request's.
set_max_delay 709 -ignore_clock_latency -from [get_cells u_crossing.status_held*] -to [get_pins u_crossing.status_copy*/D]
set_false_path -hold -from [get_cells u_crossing.status_held*] -to [get_pins u_crossing.status_copy*/D]
