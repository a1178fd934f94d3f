{
  "top": "ijiraq_idwt",
  "files": [
    "build/eco/rtl/common/*.v",
    "build/eco/rtl/engine/*.v",
    "build/eco/rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "egress_clk",
      "period_ns": 1.684,
      "target_ns": 1.684
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "egress_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ijiraq_idwt_tb",
    "files": [
      "tb/ijiraq_idwt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=k4_edge +case=tests/cases/k4_edge",
      "+test=k2_edge +case=tests/cases/k2_edge +seed=2 +gap_pct=10 +ready_pct=80",
      "+test=k4_discard1 +case=tests/cases/k4_discard1 +seed=3 +ready_pct=90",
      "+test=k4_discard2 +case=tests/cases/k4_discard2 +seed=4 +gap_pct=15",
      "+test=config_change +case=tests/cases/config_change +seed=5 +gap_pct=10 +ready_pct=85",
      "+test=backpressure +case=tests/cases/worst_level6 +seed=6 +stall=long",
      "+test=out_of_order +case=tests/cases/out_of_order +seed=7 +gap_pct=25 +ready_pct=85",
      "+test=core_reset +case=tests/cases/small_frame +seed=8 +ready_pct=90",
      "+test=egress_reset +case=tests/cases/egress_windows +seed=9",
      "+test=workload +case=tests/cases/k4_workload",
      "+test=stale_presence +case=tests/cases/stale_presence +hold_port=3 +release_quiet=1000 +release_min_beats=6528",
      "+test=frame_order +case=tests/cases/frame_order +hold_port=0 +release_port=1 +release_beats=33 +stall_cycles=6000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/idwt_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x28",
    "fakeram_256x64",
    "idwt_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/orfs/ijiraq_idwt.mk",
    "sdc": [
      "flow/sdc/ijiraq_idwt.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
