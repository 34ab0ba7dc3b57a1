rtl/qrd_pkg.sv
rtl/qrd_sync.sv
rtl/qrd_clock_gate.sv
rtl/qrd_sram_256x64.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram_256x64.sv
rtl/qrd_reset.sv
rtl/qrd_toggle_sync.sv
rtl/qrd_shifter.sv
rtl/qrd_intake.sv
rtl/qrd_loader.sv
rtl/qrd_collector.sv
rtl/qrd_sequencer.sv
rtl/qrd_counters.sv
rtl/qrd_crossing.sv
rtl/qrd_regs.sv
rtl/cardoon_qrd.sv
tests/unit/top_tile_stub.sv
tests/unit/top_tb.sv
