{
  "top": "rxeq_tile",
  "files": [
    "rtl/rxeq_pkg.sv",
    "rtl/rxeq_clock_gate.sv",
    "rtl/rxeq_tile_ffe.sv",
    "rtl/rxeq_tile_history.sv",
    "rtl/rxeq_tile_sum.sv",
    "rtl/rxeq_tile_slicer.sv",
    "rtl/rxeq_tile_resolve.sv",
    "rtl/rxeq_tile_error.sv",
    "rtl/rxeq_tile_adapt.sv",
    "rtl/rxeq_tile_phase.sv",
    "rtl/rxeq_tile_regs.sv",
    "rtl/rxeq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rxeq_tile_tb",
    "files": [
      "tb/rxeq_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=adapt",
      "+test=extremes",
      "+test=regs",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxeq/tile.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxeq_tile/config.mk",
    "sdc": [
      "constraints/rxeq_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
