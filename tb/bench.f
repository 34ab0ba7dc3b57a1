// =============================================================================
// bench.f : file list of the top-level testbench
// =============================================================================

rtl/qrd_pkg.sv
rtl/cardoon_qrd.sv
rtl/qrd_clock_gate.sv
rtl/qrd_collector.sv
rtl/qrd_counters.sv
rtl/qrd_crossing.sv
rtl/qrd_intake.sv
rtl/qrd_loader.sv
rtl/qrd_regs.sv
rtl/qrd_reset.sv
rtl/qrd_sequencer.sv
rtl/qrd_shifter.sv
rtl/qrd_sram_256x64.sv
rtl/qrd_sync.sv
rtl/qrd_tile.sv
rtl/qrd_tile_accumulator.sv
rtl/qrd_tile_buffer.sv
rtl/qrd_tile_generator.sv
rtl/qrd_tile_intake.sv
rtl/qrd_tile_lane.sv
rtl/qrd_tile_rsqrt.sv
rtl/qrd_tile_scaler.sv
rtl/qrd_tile_scheduler.sv
rtl/qrd_tile_store.sv
rtl/qrd_tile_unload.sv
rtl/qrd_toggle_sync.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram_256x64.sv
tb/cardoon_qrd_tb.sv
