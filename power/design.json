{
  "top": "vsf",
  "files": [
    "build/power/src/rtl/vsf_pkg.sv",
    "build/power/src/rtl/vsf_sync.sv",
    "build/power/src/rtl/vsf_reset_sync.sv",
    "build/power/src/rtl/vsf_clock_gate.sv",
    "build/power/src/rtl/vsf_ram_128x64.sv",
    "build/power/src/rtl/vsf_axis_slice.sv",
    "build/power/src/rtl/vsf_lane.sv",
    "build/power/src/rtl/vsf_beat_merge.sv",
    "build/power/src/rtl/vsf_crossbar.sv",
    "build/power/src/rtl/vsf_bank.sv",
    "build/power/src/rtl/vsf_evict_collect.sv",
    "build/power/src/rtl/vsf_average.sv",
    "build/power/src/rtl/vsf_bitonic4.sv",
    "build/power/src/rtl/vsf_window.sv",
    "build/power/src/rtl/vsf_spill.sv",
    "build/power/src/rtl/vsf_apb_regs.sv",
    "build/power/src/rtl/vsf_config_cdc.sv",
    "build/power/src/rtl/vsf_frame_ctrl.sv",
    "build/power/src/rtl/vsf.sv"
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
      "build/power/src/model/vsf_model_pkg.sv",
      "build/power/src/tb/vsf_tb.sv"
    ],
    "inc": [
      "build/power/src/model"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=window,no_return_window,noise_window",
      "+test=banks,no_return,noise",
      "+test=backpressure",
      "+test=config,revision",
      "+test=reset,no_return_load,noise_load",
      "+test=sweep_core",
      "+test=sweep_apb",
      "+test=sweep_both",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/power/src/model/vsf_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/power/src/constraints/vsf_func.sdc"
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
