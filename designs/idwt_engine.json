{
  "top": "idwt_engine",
  "files": ["rtl/common/*.v", "rtl/engine/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ijiraq_idwt_tb",
    "files": ["rtl/top/*.v", "tb/ijiraq_idwt_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": ["+test=k4_edge +case=tests/cases/k4_edge"]
  },
  "spec": "doc/specification.rst",
  "model": "model/idwt_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/idwt_engine/config.mk", "sdc": ["flow/sdc/idwt_engine.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
