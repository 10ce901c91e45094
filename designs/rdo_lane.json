{
  "top": "rdo_lane",
  "files": [
    "rtl/rdo_pkg.sv",
    "rtl/rdo_clock_gate.sv",
    "rtl/rdo_sram_256x64.sv",
    "rtl/rdo_ctx_store.sv",
    "rtl/rdo_ctx_cache.sv",
    "rtl/rdo_binarizer.sv",
    "rtl/rdo_engine.sv",
    "rtl/rdo_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cuero_rdo_tb",
    "files": [
      "rtl/rdo_source_merge.sv",
      "rtl/rdo_dispatch.sv",
      "rtl/rdo_collect.sv",
      "rtl/rdo_axi_regs.sv",
      "rtl/cuero_rdo.sv",
      "tests/sram_watch.sv",
      "tests/cuero_rdo_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": ["+test=workload", "+test=backpressure", "+test=review", "+test=second", "+test=axi", "+test=resets",
                 "+test=handshake", "+test=replay", "+test=rules",
                 "+test=order", "+test=edges", "+test=credit"]
  },
  "spec": "doc/spec.rst",
  "model": "model/rdo_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lane/config.mk", "sdc": ["flow/lane/rdo_lane.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
