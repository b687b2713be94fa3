{
  "top": "cqe_top",
  "files": [
    "rtl/common/cqe_pkg.sv",
    "rtl/common/cqe_clock_gate.sv",
    "rtl/common/cqe_sync.sv",
    "rtl/common/cqe_sram_256x128.sv",
    "rtl/common/cqe_sram_256x64.sv",
    "rtl/common/cqe_sram_256x32.sv",
    "rtl/slice/cqe_bank_arbiter.sv",
    "rtl/slice/cqe_completion_queue.sv",
    "rtl/slice/cqe_dispatch_reader.sv",
    "rtl/slice/cqe_free_list.sv",
    "rtl/slice/cqe_merge_pipeline.sv",
    "rtl/slice/cqe_park_assembler.sv",
    "rtl/slice/cqe_slice.sv",
    "rtl/slice/cqe_tag_table.sv",
    "rtl/top/cqe_config_decoder.sv",
    "rtl/top/cqe_core_arbiter.sv",
    "rtl/top/cqe_dispatch_crossbar.sv",
    "rtl/top/cqe_dispatcher.sv",
    "rtl/top/cqe_park_crossbar.sv",
    "rtl/top/cqe_park_port.sv",
    "rtl/top/cqe_pass_through.sv",
    "rtl/top/cqe_ready_queue.sv",
    "rtl/top/cqe_reset_control.sv",
    "rtl/top/cqe_response_port.sv",
    "rtl/top/cqe_response_queue.sv",
    "rtl/top/cqe_response_steering.sv",
    "rtl/top/cqe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pb_clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cqe_tb",
    "files": [
      "tb/sram/fakeram_256x128.sv",
      "tb/sram/fakeram_256x64.sv",
      "tb/sram/fakeram7_256x32.sv",
      "tb/cqe_ref_model.sv",
      "tb/cqe_pb_agent.sv",
      "tb/cqe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_targets",
      "+test=reset_engine +seed=11",
      "+test=reset_pb +seed=12",
      "+test=reset_both +seed=13",
      "+test=errors +seed=4",
      "+test=exhaustion +seed=5",
      "+test=dispatch +seed=6",
      "+test=banks +seed=7",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/cqe_ref_model.sv",
  "macros": [
    "cqe_slice",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cqe_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merges_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
