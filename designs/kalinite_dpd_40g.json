{
  "top": "kalinite_dpd",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/store_ram_256x32.sv",
    "rtl/capture_ram_128x64.sv",
    "rtl/loopback_ram_128x64.sv",
    "rtl/packet_filter.sv",
    "rtl/coef_store.sv",
    "rtl/coef_bank.sv",
    "rtl/linear_shaper.sv",
    "rtl/predistorter.sv",
    "rtl/capture.sv",
    "rtl/learner_multiply_add.sv",
    "rtl/learner.sv",
    "rtl/g40/kalinite_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_obs",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_obs_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kalinite_dpd_tb",
    "files": [
      "tb/kalinite_tb_pkg.sv",
      "tb/kalinite_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=identity",
      "+test=replies",
      "+test=capture",
      "+test=reset_obs",
      "+test=reset_dsp",
      "+test=learn",
      "+test=owners",
      "+test=datapath",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kalinite_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kalinite_dpd_40g.mk",
    "sdc": [
      "constraints/kalinite_dpd_40g_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
