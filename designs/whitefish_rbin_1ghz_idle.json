{
  "top": "whitefish_rbin",
  "files": ["build/idle_src/rtl/rbin_pkg.sv", "build/idle_src/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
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
      "+test=workload +period_ns=1.0",
      "+test=stalls +seed=1 +period_ns=1.0",
      "+test=stalls +seed=2 +period_ns=1.0",
      "+test=sizes +period_ns=1.0",
      "+test=budget +period_ns=1.0",
      "+test=directed +period_ns=1.0",
      "+test=long_short +period_ns=1.0",
      "+test=queues +period_ns=1.0",
      "+test=core_reset +period_ns=1.0",
      "+test=fabric_reset +period_ns=1.0",
      "+test=empty_ctu +period_ns=1.0",
      "+test=regs +period_ns=1.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rbin_model.py",
  "macros": [
    {"name": "fakeram_256x64", "model": "rtl/macros/fakeram_256x64.sv"},
    {"name": "fakeram7_64x256", "model": "rtl/macros/fakeram7_64x256.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func_1ghz.sdc"]},
  "goal": {"figure": "bench_gcoeff_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ITU-T H.266, Versatile video coding"]}
}
