{
  "top": "kaunas_bgs",
  "files": [
    "rtl/bgs_clock_gate.sv",
    "rtl/bgs_sync.sv",
    "rtl/bgs_reset_sync.sv",
    "rtl/bgs_bank.sv",
    "rtl/bgs_bank_xbar.sv",
    "rtl/bgs_slice_ctrl.sv",
    "rtl/bgs_stencil.sv",
    "rtl/bgs_vector_update.sv",
    "rtl/bgs_prepare.sv",
    "rtl/bgs_splat_accum.sv",
    "rtl/bgs_readout.sv",
    "rtl/bgs_slice.sv",
    "rtl/bgs_stream_fifo.sv",
    "rtl/bgs_stream_port.sv",
    "rtl/bgs_reset_ctrl.sv",
    "rtl/bgs_cfg_decoder.sv",
    "rtl/bgs_splat_dist.sv",
    "rtl/bgs_solver_ctrl.sv",
    "rtl/bgs_reduce.sv",
    "rtl/bgs_divider.sv",
    "rtl/bgs_slicer.sv",
    "rtl/kaunas_bgs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core",   "period_ns": 1.0,   "target_ns": 1.0},
    {"port": "clk_stream", "period_ns": 1.667, "target_ns": 1.667}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_stream_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kaunas_bgs_tb",
    "files": ["tb/bgs_model.sv", "tb/kaunas_bgs_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=wide",
      "+test=sparse",
      "+test=pileup",
      "+test=stream_reset",
      "+test=core_reset",
      "+test=slice_reset",
      "+test=frames",
      "+test=backpressure",
      "+test=limits",
      "+test=test_mode",
      "+test=both_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bgs_model.sv",
  "macros": ["fakeram_256x64", "bgs_slice"],
  "platform": "asap7",
  "flow": {
    "config": "flow/kaunas_bgs/settings.tcl",
    "sdc": ["constraints/kaunas_bgs.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
