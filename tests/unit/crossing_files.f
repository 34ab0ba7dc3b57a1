// =============================================================================
// crossing_files.f : file list of the crossing simulation
// =============================================================================

rtl/qrd_pkg.sv
tb/models/ICGx1_ASAP7_75t_L.sv
rtl/qrd_clock_gate.sv
tests/unit/crossing_sync.sv
rtl/qrd_reset.sv
rtl/qrd_toggle_sync.sv
rtl/qrd_crossing.sv
tests/unit/crossing_tb.sv
