{
  "top": "qm_egress",
  "files": [
    "build/eco-bench/b0/rtl/qm_pkg.sv",
    "build/eco-bench/b0/rtl/common/qm_clock_gate.sv",
    "build/eco-bench/b0/rtl/common/qm_ram_256x64.sv",
    "build/eco-bench/b0/rtl/common/qm_reset_sync.sv",
    "build/eco-bench/b0/rtl/common/qm_rf_128x64.sv",
    "build/eco-bench/b0/rtl/common/qm_rf_64x64.sv",
    "build/eco-bench/b0/rtl/common/qm_sync.sv",
    "build/eco-bench/b0/rtl/egress/qm_egress.sv",
    "build/eco-bench/b0/rtl/egress/qm_egress_arbiter.sv",
    "build/eco-bench/b0/rtl/egress/qm_egress_count.sv",
    "build/eco-bench/b0/rtl/egress/qm_egress_decoder.sv",
    "build/eco-bench/b0/rtl/egress/qm_egress_lane.sv",
    "build/eco-bench/b0/rtl/egress/qm_egress_queue.sv",
    "build/eco-bench/b0/rtl/egress/qm_egress_queue_array.sv",
    "build/eco-bench/b0/rtl/egress/qm_egress_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco-bench/b0/rtl/slice/qm_arrival_copies.sv",
      "build/eco-bench/b0/rtl/slice/qm_arrival_counts_release.sv",
      "build/eco-bench/b0/rtl/slice/qm_arrival_limits.sv",
      "build/eco-bench/b0/rtl/slice/qm_arrival_registers.sv",
      "build/eco-bench/b0/rtl/slice/qm_arrival_setting.sv",
      "build/eco-bench/b0/rtl/slice/qm_free_list.sv",
      "build/eco-bench/b0/rtl/slice/qm_heads_memory.sv",
      "build/eco-bench/b0/rtl/slice/qm_link_memory.sv",
      "build/eco-bench/b0/rtl/slice/qm_release_buffer.sv",
      "build/eco-bench/b0/rtl/slice/qm_slice.sv",
      "build/eco-bench/b0/rtl/slice/qm_slice_arrival.sv",
      "build/eco-bench/b0/rtl/slice/qm_slice_link.sv",
      "build/eco-bench/b0/rtl/slice/qm_tails_memory.sv",
      "build/eco-bench/b0/rtl/top/qm_pin_buffer.sv",
      "build/eco-bench/b0/rtl/top/qm_pin_egress.sv",
      "build/eco-bench/b0/rtl/top/qm_pin_ingress.sv",
      "build/eco-bench/b0/rtl/top/qm_pin_register.sv",
      "build/eco-bench/b0/rtl/top/qm_pin_xoff.sv",
      "build/eco-bench/b0/rtl/top/qm_pool_accountant.sv",
      "build/eco-bench/b0/rtl/top/qm_reg_bus.sv",
      "build/eco-bench/b0/rtl/top/qm_reg_handshake.sv",
      "build/eco-bench/b0/rtl/top/thika_qm.sv",
      "build/eco-bench/b0/tb/qm_tb_pkg.sv",
      "build/eco-bench/b0/tb/qm_tb_scoreboard.sv",
      "build/eco-bench/b0/tb/qm_tb_register_host.sv",
      "build/eco-bench/b0/tb/qm_tb_scheduler.sv",
      "build/eco-bench/b0/tb/qm_tb_ingress.sv",
      "build/eco-bench/b0/tb/thika_qm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=model +case=tests/cases/pool_pressure,tests/cases/drop_precedence,tests/cases/b0/headroom_xoff,tests/cases/incast,tests/cases/truncation,tests/cases/register_defaults",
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
    "instance": "dut.u_egress"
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
      "constraints/qm_egress_1ghz/func.sdc"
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
