{
  "top": "qfm",
  "files": [
    "rtl/qfm_pkg.sv",
    "rtl/qfm_sync.sv",
    "rtl/qfm_clock_mux.sv",
    "rtl/qfm_clock_gate.sv",
    "rtl/qfm_sram_2p_128x64.sv",
    "rtl/qfm_sram_1p_256x64.sv",
    "rtl/qfm_clock_gen.sv",
    "rtl/qfm_ingress.sv",
    "rtl/qfm_window.sv",
    "rtl/qfm_select.sv",
    "rtl/qfm_pack.sv",
    "rtl/qfm_issue.sv",
    "rtl/qfm_scatter_store.sv",
    "rtl/qfm_unpack.sv",
    "rtl/qfm_counters.sv",
    "rtl/qfm_ctrl.sv",
    "rtl/qfm.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "qfm_tb",
    "files": ["model/qfm_ref.sv", "tb/qfm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=core_reset +seed=3",
      "+test=ctl_reset +seed=4",
      "+test=registers +seed=5",
      "+test=merge_toggle +seed=6",
      "+test=timeout +seed=7",
      "+test=tokens +seed=8",
      "+test=draws +seed=9",
      "+test=holes +seed=10",
      "+test=merge_matrix +seed=11",
      "+test=reset_overlap +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/qfm_ref.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/qfm_func.sdc"]},
  "goal": {"figure": "bench_quads_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
