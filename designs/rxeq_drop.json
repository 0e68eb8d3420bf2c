{
  "top": "rxeq",
  "files": [
    "rtl/rxeq_pkg.sv",
    "rtl/rxeq_sync.sv",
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
    "rtl/rxeq_tile.sv",
    "rtl/rxeq_reset.sv",
    "rtl/rxeq_cfg_endpoint.sv",
    "rtl/rxeq_cfg_bridge.sv",
    "rtl/rxeq_reg_station.sv",
    "rtl/rxeq_reg_bus.sv",
    "rtl/rxeq_snoop_chain.sv",
    "build/drop_rtl/rtl/rxeq_search.sv",
    "rtl/rxeq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "clk_mgmt",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rxeq_tb",
    "files": [
      "tb/rxeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=registers",
      "+test=extremes",
      "+test=search",
      "+test=drop",
      "+test=lock",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+12",
      "+test=crossing",
      "+test=crossing +verilator+rand+reset+2 +verilator+seed+13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxeq/top.py",
  "macros": [
    "rxeq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxeq/config.mk",
    "sdc": [
      "constraints/rxeq.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
