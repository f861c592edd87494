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
    "rtl/slice/qm_arrival_copies.sv",
    "rtl/slice/qm_arrival_counts_release.sv",
    "rtl/slice/qm_arrival_limits.sv",
    "rtl/slice/qm_arrival_registers.sv",
    "rtl/slice/qm_arrival_setting.sv",
    "rtl/slice/qm_free_list.sv",
    "rtl/slice/qm_heads_memory.sv",
    "rtl/slice/qm_link_memory.sv",
    "rtl/slice/qm_release_buffer.sv",
    "rtl/slice/qm_slice.sv",
    "rtl/slice/qm_slice_arrival.sv",
    "rtl/slice/qm_slice_link.sv",
    "rtl/slice/qm_tails_memory.sv"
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
      "rtl/egress/qm_egress_arbiter.sv",
      "rtl/egress/qm_egress_count.sv",
      "rtl/egress/qm_egress_decoder.sv",
      "rtl/egress/qm_egress_lane.sv",
      "rtl/egress/qm_egress_queue.sv",
      "rtl/egress/qm_egress_queue_array.sv",
      "rtl/egress/qm_egress_registers.sv",
      "rtl/top/qm_pin_buffer.sv",
      "rtl/top/qm_pin_egress.sv",
      "rtl/top/qm_pin_ingress.sv",
      "rtl/top/qm_pin_register.sv",
      "rtl/top/qm_pin_xoff.sv",
      "rtl/top/qm_pool_accountant.sv",
      "rtl/top/qm_reg_bus.sv",
      "rtl/top/qm_reg_handshake.sv",
      "rtl/top/thika_qm.sv",
      "tb/qm_tb_pkg.sv",
      "tb/qm_tb_scoreboard.sv",
      "tb/qm_tb_register_host.sv",
      "tb/qm_tb_scheduler.sv",
      "tb/qm_tb_ingress.sv",
      "tb/thika_qm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=model +case=tests/cases/pool_pressure,tests/cases/drop_precedence,tests/cases/headroom_xoff,tests/cases/incast,tests/cases/truncation,tests/cases/register_defaults",
      "+test=pool_pressure +seed=2",
      "+test=incast +seed=3",
      "+test=pointer_exhaustion +seed=4",
      "+test=xon_drain +seed=5",
      "+test=four_lanes +seed=6",
      "+test=cut_through +seed=7",
      "+test=precedence +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_register +seed=10",
      "+test=registers +seed=11"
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
