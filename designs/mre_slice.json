{
  "top": "mre_slice",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_tag.sv",
    "rtl/common/sram_sum.sv",
    "rtl/slice/mre_slice_pkg.sv",
    "rtl/slice/mre_input_queue.sv",
    "rtl/slice/mre_issue.sv",
    "rtl/slice/mre_lookup.sv",
    "rtl/slice/mre_status.sv",
    "rtl/slice/mre_beat_pipe.sv",
    "rtl/slice/mre_sum_store.sv",
    "rtl/slice/mre_hazard.sv",
    "rtl/slice/mre_adder_lane.sv",
    "rtl/slice/mre_bf16_round.sv",
    "rtl/slice/mre_output_queue.sv",
    "rtl/slice/mre_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mre_tb",
    "files": [
      "rtl/common/sync_2ff.sv",
      "rtl/common/reset_bypass.sv",
      "rtl/top/mre_reset.sv",
      "rtl/top/mre_ingress.sv",
      "rtl/top/mre_arbiter.sv",
      "rtl/top/mre_link_mux.sv",
      "rtl/top/mre_tracker.sv",
      "rtl/top/mre_egress.sv",
      "rtl/top/mre_window_copy.sv",
      "rtl/top/mre_regs.sv",
      "rtl/top/mre_apb.sv",
      "rtl/top/mre_top.sv",
      "model/mre_model.sv",
      "tb/mre_bench.sv",
      "tb/mre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=arith",
      "+test=protocol",
      "+test=windows",
      "+test=slice",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_apb +seed=4",
      "+test=reset_min +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=workload",
      "+test=rates",
      "+test=latency"
    ]
  },
  "spec": "doc/slice.rst",
  "model": "model/mre_model.sv",
  "macros": [
    "fakeram_32x46",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mre_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
