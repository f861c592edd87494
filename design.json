{
  "top": "thika_qm",
  "files": [
    "rtl/qm_pkg.sv",
    "rtl/common/qm_clock_gate.sv",
    "rtl/common/qm_ram_256x64.sv",
    "rtl/common/qm_reset_sync.sv",
    "rtl/common/qm_rf_128x64.sv",
    "rtl/common/qm_rf_64x64.sv",
    "rtl/common/qm_sync.sv",
    "rtl/slice/qm_slice.sv",
    "rtl/egress/qm_egress.sv",
    "rtl/top/thika_qm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "thika_qm_tb",
    "files": [],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/qm_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/thika_qm/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
