{
  "top": "bgs_slice",
  "files": [
    "rtl/bgs_clock_gate.sv",
    "rtl/bgs_bank.sv",
    "rtl/bgs_bank_xbar.sv",
    "rtl/bgs_slice_ctrl.sv",
    "rtl/bgs_stencil.sv",
    "rtl/bgs_vector_update.sv",
    "rtl/bgs_prepare.sv",
    "rtl/bgs_splat_accum.sv",
    "rtl/bgs_readout.sv",
    "rtl/bgs_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "kaunas_bgs_tb",
    "instance": "dut.u_slice_0",
    "files": [
      "rtl/bgs_sync.sv",
      "rtl/bgs_reset_sync.sv",
      "rtl/bgs_stream_fifo.sv",
      "rtl/bgs_stream_port.sv",
      "rtl/bgs_reset_ctrl.sv",
      "rtl/bgs_cfg_decoder.sv",
      "rtl/bgs_splat_dist.sv",
      "rtl/bgs_solver_ctrl.sv",
      "rtl/bgs_reduce.sv",
      "rtl/bgs_divider.sv",
      "rtl/bgs_slicer.sv",
      "rtl/kaunas_bgs.sv",
      "tb/bgs_model.sv",
      "tb/kaunas_bgs_tb.sv"
    ],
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
      "+test=both_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bgs_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/bgs_slice/settings.tcl",
    "sdc": ["constraints/bgs_slice.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
