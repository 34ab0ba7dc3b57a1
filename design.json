{
  "top": "cardoon_qrd",
  "files": [
    "rtl/qrd_pkg.sv",
    "rtl/qrd_sync.sv",
    "rtl/qrd_clock_gate.sv",
    "rtl/qrd_sram_256x64.sv",
    "rtl/qrd_tile_rsqrt.sv",
    "rtl/qrd_tile_generator.sv",
    "rtl/qrd_tile_scaler.sv",
    "rtl/qrd_tile_lane.sv",
    "rtl/qrd_tile_accumulator.sv",
    "rtl/qrd_tile_store.sv",
    "rtl/qrd_tile_buffer.sv",
    "rtl/qrd_tile_intake.sv",
    "rtl/qrd_tile_unload.sv",
    "rtl/qrd_tile_scheduler.sv",
    "rtl/qrd_tile.sv",
    "rtl/qrd_reset.sv",
    "rtl/qrd_toggle_sync.sv",
    "rtl/qrd_shifter.sv",
    "rtl/qrd_intake.sv",
    "rtl/qrd_loader.sv",
    "rtl/qrd_collector.sv",
    "rtl/qrd_sequencer.sv",
    "rtl/qrd_counters.sv",
    "rtl/qrd_crossing.sv",
    "rtl/qrd_regs.sv",
    "rtl/cardoon_qrd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "hclk",
      "period_ns": 2.857,
      "target_ns": 2.857
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cardoon_qrd_tb",
    "files": [
      "tb/cardoon_qrd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=framing",
      "+test=pairing",
      "+test=compute_reset",
      "+test=ahb_reset",
      "+test=both_resets +verilator+rand+reset+2",
      "+test=reset_sweep",
      "+test=registers",
      "+test=frame_limit",
      "+test=cases",
      "+test=event_bursts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qrd_model.py",
  "macros": [
    "fakeram_256x64",
    "qrd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cardoon_qrd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merge_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
