{
  "top": "dianthus",
  "files": [
    "rtl/dianthus_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/regfile_128x64.sv",
    "rtl/apb_bridge.sv",
    "rtl/registers.sv",
    "rtl/ingest.sv",
    "rtl/ref_row_bank.sv",
    "rtl/sad_lane.sv",
    "rtl/sad_search.sv",
    "rtl/matcher.sv",
    "rtl/table_interp.sv",
    "rtl/weight_unit.sv",
    "rtl/column_align.sv",
    "rtl/entry_lane.sv",
    "rtl/accumulator.sv",
    "rtl/tile_fifo.sv",
    "rtl/drain.sv",
    "rtl/dianthus.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dianthus_tb",
    "files": [
      "tb/dianthus_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=half_rate",
      "+test=single",
      "+test=single_bp",
      "+test=framing",
      "+test=config",
      "+test=clk_reset",
      "+test=pclk_reset",
      "+test=motion",
      "+test=weights",
      "+test=backpressure"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dianthus_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
