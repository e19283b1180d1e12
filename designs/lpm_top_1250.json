{
  "top": "lpm_top",
  "files": [
    "rtl/lpm_icg.v",
    "rtl/lpm_sync.v",
    "rtl/lpm_rst_sync.v",
    "rtl/lpm_secded72_enc.v",
    "rtl/lpm_secded72_dec.v",
    "rtl/lpm_secded39_enc.v",
    "rtl/lpm_secded39_dec.v",
    "rtl/lpm_ram_l12.v",
    "rtl/lpm_ram_l3.v",
    "rtl/lpm_ram_rt.v",
    "rtl/lpm_level.v",
    "rtl/lpm_pipe.v",
    "rtl/lpm_top_stage.v",
    "rtl/lpm_top_tag_line.v",
    "rtl/lpm_rt.v",
    "rtl/lpm_ahb.v",
    "rtl/lpm_update.v",
    "rtl/lpm_top_counters.v",
    "rtl/lpm_top_station.v",
    "rtl/lpm_top.v"
  ],
  "inc": ["rtl"],
  "defines": ["LPM_UPDATE_SEAM_STATIONS", "LPM_UPDATE_ENCODER_SPLIT"],
  "clocks": [
    {"port": "clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lpm_top_tb",
    "files": ["tb/lpm_top_tb.sv"],
    "inc": ["rtl", "tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tags",
      "+test=update",
      "+test=errors",
      "+test=commit_resets",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=both_resets",
      "+test=registers",
      "+test=vectors_basic",
      "+test=vectors_errors",
      "+test=vectors_update"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lpm_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeram7_2048x39", "lpm_pipe"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/lpm_top.sdc"]},
  "goal": {"figure": "lookups_g_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
