{
  "top": "cuero_rdo",
  "files": [
    "rtl/rdo_pkg.sv",
    "rtl/rdo_clock_gate.sv",
    "rtl/rdo_sram_256x64.sv",
    "rtl/rdo_ctx_store.sv",
    "rtl/rdo_ctx_cache.sv",
    "rtl/rdo_binarizer.sv",
    "rtl/rdo_engine.sv",
    "rtl/rdo_lane.sv",
    "rtl/rdo_dispatch.sv",
    "rtl/rdo_collect.sv",
    "rtl/rdo_axi_regs.sv",
    "rtl/rdo_source_merge.sv",
    "rtl/cuero_rdo.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "aclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "cuero_rdo_tb",
    "files": ["tests/sram_watch.sv", "tests/cuero_rdo_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=backpressure", "+test=review", "+test=second", "+test=axi", "+test=resets",
                 "+test=handshake", "+test=replay", "+test=rules",
                 "+test=order", "+test=edges", "+test=credit"]
  },
  "spec": "doc/spec.rst",
  "model": "model/rdo_model.py",
  "macros": ["fakeram_256x64", "rdo_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["flow/top/cuero_rdo.sdc"]},
  "goal": {"figure": "bench_sustained_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
