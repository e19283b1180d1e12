{
  "top": "lpm_pipe",
  "files": [
    "rtl/lpm_icg.v",
    "rtl/lpm_secded72_dec.v",
    "rtl/lpm_ram_l12.v",
    "rtl/lpm_ram_l3.v",
    "rtl/lpm_level.v",
    "rtl/lpm_pipe.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.8, "target_ns": 0.8}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lpm_pipe_tb",
    "files": ["tb/lpm_pipe_tb.sv"],
    "inc": ["rtl", "tb"],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=errors",
      "+test=ordering",
      "+test=reset",
      "+test=beats"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lpm_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/lpm_pipe.sdc"]},
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
