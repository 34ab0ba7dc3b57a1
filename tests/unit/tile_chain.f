rtl/qrd_pkg.sv
tb/models/ICGx1_ASAP7_75t_L.sv
rtl/qrd_clock_gate.sv
rtl/qrd_tile_rsqrt.sv
rtl/qrd_tile_generator.sv
rtl/qrd_tile_scaler.sv
rtl/qrd_tile_lane.sv
rtl/qrd_tile_accumulator.sv
rtl/qrd_tile_store.sv
rtl/qrd_tile_buffer.sv
rtl/qrd_tile_intake.sv
rtl/qrd_tile_unload.sv
rtl/qrd_tile_scheduler.sv
rtl/qrd_tile.sv
tests/unit/tile_chain_tb.sv
