{
  "top": "vsf",
  "files": [
    "build/spares/src/rtl/vsf_pkg.sv",
    "build/spares/src/rtl/vsf_sync.sv",
    "build/spares/src/rtl/vsf_reset_sync.sv",
    "build/spares/src/rtl/vsf_clock_gate.sv",
    "build/spares/src/rtl/vsf_ram_128x64.sv",
    "build/spares/src/rtl/vsf_axis_slice.sv",
    "build/spares/src/rtl/vsf_lane.sv",
    "build/spares/src/rtl/vsf_beat_merge.sv",
    "build/spares/src/rtl/vsf_crossbar.sv",
    "build/spares/src/rtl/vsf_bank.sv",
    "build/spares/src/rtl/vsf_evict_collect.sv",
    "build/spares/src/rtl/vsf_average.sv",
    "build/spares/src/rtl/vsf_bitonic4.sv",
    "build/spares/src/rtl/vsf_window.sv",
    "build/spares/src/rtl/vsf_spill.sv",
    "build/spares/src/rtl/vsf_apb_regs.sv",
    "build/spares/src/rtl/vsf_config_cdc.sv",
    "build/spares/src/rtl/vsf_frame_ctrl.sv",
    "build/spares/src/rtl/vsf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.868,
      "target_ns": 0.868
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vsf_tb",
    "files": [
      "build/spares/src/model/vsf_model_pkg.sv",
      "build/spares/src/tb/vsf_tb.sv"
    ],
    "inc": [
      "build/spares/src/model"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=window,no_return_window",
      "+test=banks,no_return",
      "+test=backpressure",
      "+test=config",
      "+test=reset,no_return_load",
      "+test=sweep_core",
      "+test=sweep_apb",
      "+test=sweep_both",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/spares/src/model/vsf_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/spares/src/constraints/vsf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_points_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
