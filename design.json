{
  "top": "mttkrp_cluster",
  "files": [
    "rtl/mttkrp_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/fp/*.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cluster_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/ch_ctrl_model.sv",
      "tb/ring_master.sv",
      "tb/cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=partial_load,reset_in_flight",
      "+test=idle,link_drop,ctrl_stop",
      "+test=core_reset",
      "+test=ring_reset,credit_breach,early_beat,drain_order",
      "+test=refill,refill_stall,refresh_500",
      "+test=apart_blocks,special,unbalanced,drain_behind_tensor",
      "+test=low_density,small_blocks,low_density_groups,refresh_1000",
      "+test=drain_overlap,many_groups,final_delay,late_first_retire",
      "+test=group_change,slow_channel,low_density_slow,spread_load",
      "+test=random,latency_spread +seed=1",
      "+test=random,beat_delay +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/mttkrp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "mttkrp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_nonzeros_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
