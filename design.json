{
  "top": "ballarat_dpd",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_sram_256x64.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_filter.sv",
    "rtl/dpd_align.sv",
    "rtl/dpd_error.sv",
    "rtl/dpd_correlator.sv",
    "rtl/dpd_update.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_ring.sv",
    "rtl/dpd_cdc.sv",
    "rtl/ballarat_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ballarat_dpd_tb",
    "files": ["model/dpd_model.sv", "tb/ballarat_dpd_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lags",
      "+test=align",
      "+test=capture",
      "+test=window",
      "+test=commands +seed=1",
      "+test=commands +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +ram_fill=ones",
      "+test=resets +seed=3 +ram_fill=pattern",
      "+test=ring",
      "+test=gaps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
