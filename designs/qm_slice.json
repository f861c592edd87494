{
  "top": "qm_slice",
  "files": [
    "rtl/qm_pkg.sv",
    "rtl/common/qm_clock_gate.sv",
    "rtl/common/qm_ram_256x64.sv",
    "rtl/common/qm_reset_sync.sv",
    "rtl/common/qm_rf_128x64.sv",
    "rtl/common/qm_rf_64x64.sv",
    "rtl/common/qm_sync.sv",
    "rtl/slice/qm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "thika_qm_tb",
    "files": [
      "rtl/egress/qm_egress.sv",
      "rtl/top/thika_qm.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ],
    "instance": "dut.u_slice0"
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
      "constraints/qm_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
