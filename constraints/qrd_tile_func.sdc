# =============================================================================
# qrd_tile_func.sdc : tile constraints, functional mode
# =============================================================================
# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Compute clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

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

# -----------------------------------------------------------------------------
# Tile links
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set hop_inputs  [get_ports {load_in_* refl_in_* unload_in_* ret_in_*}]
set hop_outputs [get_ports {load_out_* refl_out_* unload_out_* ret_out_*}]

# Each side of a hop keeps 319 ps inside its tile, and the neighbour's 319 ps
# with the channel and the neighbour skew make up the rest (specification,
# section 9). The negative minimum makes hold on every hop close inside the
# capturing tile.
set_input_delay  {*}$outside -max 365 $hop_inputs
set_input_delay  {*}$outside -min -40 $hop_inputs
set_output_delay {*}$outside -max 365 $hop_outputs
set_output_delay {*}$outside -min 0   $hop_outputs

# Before the tree is built, hop inputs take 100 ps more. The edge registers
# come out of the tree about 60 ps ahead of the mean arrival, and the -40 ps
# minimum puts two to four hold buffers (60 to 140 ps at SS) on every input
# path (R55). Synthesis and placement then build each hop select with the
# input last and place it at the pin. Before the tree the budgets have no
# reference register, which is the test here: every tool that reads this
# file then agrees on when the tree exists.
if {"-reference_pin" ni $outside} {
    set_input_delay {*}$outside -max 465 $hop_inputs
}

# -----------------------------------------------------------------------------
# Reset, strap and scan
# -----------------------------------------------------------------------------
# The reset comes from a register of the top beside the tile, as a hop does.
set_input_delay  {*}$outside -max 365 [get_ports rst_n]
set_input_delay  {*}$outside -min -40 [get_ports rst_n]

# tile_id is tied to constants at the top, so it settles long before any edge.
# It gets a token 1 ps, where other hops get their share of the cycle.
set_input_delay  {*}$outside -max 1 [get_ports {tile_id[*]}]
set_input_delay  {*}$outside -min 0 [get_ports {tile_id[*]}]

set_input_delay  {*}$outside -max 365 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min -40 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 365 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
