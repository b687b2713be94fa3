{
  "top": "cqe_slice",
  "files": [
    "rtl/common/cqe_pkg.sv",
    "rtl/common/cqe_clock_gate.sv",
    "rtl/common/cqe_sync.sv",
    "rtl/common/cqe_sram_256x128.sv",
    "rtl/common/cqe_sram_256x64.sv",
    "rtl/slice/cqe_bank_arbiter.sv",
    "rtl/slice/cqe_completion_queue.sv",
    "rtl/slice/cqe_dispatch_reader.sv",
    "rtl/slice/cqe_free_list.sv",
    "rtl/slice/cqe_merge_pipeline.sv",
    "rtl/slice/cqe_park_assembler.sv",
    "rtl/slice/cqe_slice.sv",
    "rtl/slice/cqe_tag_table.sv"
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
    "sync": true
  },
  "bench": {
    "top": "cqe_slice_tb",
    "files": [
      "tb/sram/fakeram_256x128.sv",
      "tb/sram/fakeram_256x64.sv",
      "tb/cqe_ref_model.sv",
      "tb/cqe_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset +seed=11",
      "+test=errors +seed=4",
      "+test=exhaustion +seed=5",
      "+test=dispatch +seed=6",
      "+test=banks +seed=7",
      "+test=parks +seed=8",
      "+test=free_list +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/cqe_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cqe_slice.sdc"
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
