{
  "top": "tdec_engine",
  "files": [
    "rtl/macros/fakeram_256x128.sv",
    "rtl/macros/fakeram_256x64.sv",
    "rtl/macros/fakeregfile_128x64.sv",
    "rtl/macros/fakeregfile_64x64.sv",
    "rtl/tdec_clock_gate.sv",
    "rtl/tdec_ram256x128.sv",
    "rtl/tdec_ram256x64.sv",
    "rtl/tdec_rf128x64.sv",
    "rtl/tdec_rf64x64.sv",
    "rtl/tdec_qpp.sv",
    "rtl/tdec_chanbuf.sv",
    "rtl/tdec_extstore.sv",
    "rtl/tdec_siso_branch.sv",
    "rtl/tdec_siso_acs.sv",
    "rtl/tdec_siso_term.sv",
    "rtl/tdec_siso_window.sv",
    "rtl/tdec_siso_stack.sv",
    "rtl/tdec_siso_seed.sv",
    "rtl/tdec_siso_llr.sv",
    "rtl/tdec_siso.sv",
    "rtl/tdec_hd_out.sv",
    "rtl/tdec_engine_ctrl.sv",
    "rtl/tdec_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tdec_tb",
    "files": [
      "rtl/tdec_sync.sv",
      "rtl/tdec_reset_sync.sv",
      "rtl/tdec_fifo.sv",
      "rtl/tdec_dispatch.sv",
      "rtl/tdec_collect.sv",
      "rtl/tdec_regs_bridge.sv",
      "rtl/tdec_regs.sv",
      "rtl/tdec_spine_pipe.sv",
      "rtl/tdec_cluster.sv",
      "tb/tdec_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_engine_0",
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=short +gaps +backpressure +seed=3",
      "+test=mixed",
      "+test=maxiter +append=conflict",
      "+test=minimal +gaps +backpressure +seed=7",
      "+test=repeat +append=marginal",
      "+test=errors +gaps +backpressure +seed=5",
      "+test=regs",
      "+test=reset_core +append=restart",
      "+test=reset_core +append=restart +gaps +backpressure +seed=4",
      "+test=reset_reg +backpressure +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tdec_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/tdec_engine/config.mk", "sdc": ["flow/tdec_engine/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
