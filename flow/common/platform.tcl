# =============================================================================
# platform.tcl : ASAP7 views and parasitics at the slow corner
# =============================================================================

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------
proc read_platform_lefs {} {
    global lef_dir
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
}

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------
# LVT first, the flavour of the flip-flops and the clock tree.
proc read_platform_libs {} {
    global lib_dir
    foreach vt {LVT RVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    }
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
proc set_platform_rc {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The tree runs on M5, with far less resistance than the platform's
    # clock wire figure.
    set_wire_rc -clock -layer M5
}
