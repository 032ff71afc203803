{
  "top": "fandango",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_64x64.sv",
    "rtl/bank_table.sv",
    "rtl/footprint_tracker.sv",
    "rtl/pattern_table.sv",
    "rtl/trainer.sv",
    "rtl/burst_unit.sv",
    "rtl/prefetch_buffer.sv",
    "rtl/event_counters.sv",
    "rtl/ahb_regs.sv",
    "rtl/fandango.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "sync": false
    }
  ],
  "bench": {
    "top": "fandango_tb",
    "files": [
      "tb/fandango_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=buffer",
      "+test=training",
      "+test=precharge",
      "+test=early",
      "+test=reopen",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=collide",
      "+test=stress"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/fandango_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
