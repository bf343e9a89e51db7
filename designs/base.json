{
  "top": "mirror_buffer",
  "files": ["rtl/*.sv"],
  "inc": [],
  
  "clocks": [
    {"port": "clk", "period_ns": 7.299, "target_ns": 7.299},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mirror_buffer_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=ordering", "+test=ecc", "+test=scrub", "+test=scrub_ways", "+test=scrub_drop",
                 "+test=full_set", "+test=contract", "+test=ring", "+test=reset_alone", "+test=reset_both", "+test=reset_crossing"]
  },
  "spec": "doc/specification.rst",
  "model": "model/mirror_model.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_update_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
