{
  "top": "mttkrp_tile",
  "files": [
    "rtl/mttkrp_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_seen.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/fp/*.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tile_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=small",
      "+test=apart_blocks",
      "+test=special",
      "+test=refill",
      "+test=odd_blocks",
      "+test=drain_overlap",
      "+test=many_groups",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/mttkrp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
