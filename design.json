{
  "top": "mcs_top",
  "files": [
    "rtl/mcs_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/booth_recoder.sv",
    "rtl/carry_save_tree.sv",
    "rtl/booth_product_sum.sv",
    "rtl/desc_input.sv",
    "rtl/desc_buffer.sv",
    "rtl/rebase.sv",
    "rtl/lane_feeder.sv",
    "rtl/cull_lane.sv",
    "rtl/compactor_slice.sv",
    "rtl/compactor.sv",
    "rtl/die_queue.sv",
    "rtl/retire.sv",
    "rtl/csr.sv",
    "rtl/reg_bridge.sv",
    "rtl/mcs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.68965,
      "target_ns": 0.68965
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcs_tb",
    "files": [
      "tb/mcs_model.sv",
      "tb/mcs_port_if.sv",
      "tb/mcs_bench.sv",
      "tb/mcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=virus",
      "+test=latency",
      "+test=throughput",
      "+test=fill",
      "+test=stall",
      "+test=malformed",
      "+test=credits",
      "+test=registers",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/mcs_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_meshlets_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
