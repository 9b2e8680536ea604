{
  "top": "whitefish_rbin",
  "files": ["build/idle_src/rtl/rbin_pkg.sv", "build/idle_src/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "whitefish_rbin_tb",
    "files": ["build/idle_src/tb/whitefish_rbin_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=sizes",
      "+test=budget",
      "+test=directed",
      "+test=long_short",
      "+test=queues",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=empty_ctu",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rbin_model.py",
  "macros": [
    {"name": "fakeram_256x64", "model": "rtl/macros/fakeram_256x64.sv"},
    {"name": "fakeram7_64x256", "model": "rtl/macros/fakeram7_64x256.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_gcoeff_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ITU-T H.266, Versatile video coding"]}
}
