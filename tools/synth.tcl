# =============================================================================
# synth.tcl : gatesyn synthesis of one level at SS
# =============================================================================
# Run as: gatesyn tools/synth.tcl, with the settings below in the environment.

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top        [setting SYNTH_TOP]
set sources    [setting SYNTH_RTL]
set sdc        [setting SYNTH_SDC]
set out        [setting SYNTH_OUT]
set boxes      [setting SYNTH_BLACKBOX]
set macro_libs [setting SYNTH_MACRO_LIBS]
set keep       [setting SYNTH_KEEP]
set threads    [setting SYNTH_THREADS 6]
set platform   [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]

file mkdir $out
set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# LVT is read first, so that it gives the flip-flops and clock buffers.
set lib_dir $platform/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty {*}$libs
foreach lib $macro_libs { read_liberty $lib }

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }

# Flip-flops without a scan twin, negative-edge and reset flops, latches, scan
# flops (placed later by the swap) and the smallest drive strengths.
set_dont_use {
    DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFH* SDFL* ICGx*DC_*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# -----------------------------------------------------------------------------
# Registers and hierarchy
# -----------------------------------------------------------------------------
# Registers stay as the RTL names them and never hold their complement, so
# that the sign-off structure check and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$keep ne ""} { set_keep_hierarchy $keep }

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set read_options [list -top $top]
foreach box $boxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
synthesize -stages $out/stages
report_results
report_cell_usage -flat
report_checks -path_count 5 -group_path_count 5

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------
write_netlist $out/synth.v
write_reference -findings $out/reference.findings $out/reference.v
