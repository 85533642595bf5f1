{
  "top": "tkm",
  "files": [
    "build/eco1/src/rtl/tkm_sync.sv",
    "build/eco1/src/rtl/tkm_reset_sync.sv",
    "build/eco1/src/rtl/tkm_clock_gate.sv",
    "build/eco1/src/rtl/tkm_sram_2p.sv",
    "build/eco1/src/rtl/tkm_regs.sv",
    "build/eco1/src/rtl/tkm_ingress.sv",
    "build/eco1/src/rtl/tkm_aligner.sv",
    "build/eco1/src/rtl/tkm_mul.sv",
    "build/eco1/src/rtl/tkm_xbar.sv",
    "build/eco1/src/rtl/tkm_bank.sv",
    "build/eco1/src/rtl/tkm_prune.sv",
    "build/eco1/src/rtl/tkm_cand_queue.sv",
    "build/eco1/src/rtl/tkm_result_slice.sv",
    "build/eco1/src/rtl/tkm_sorter.sv",
    "build/eco1/src/rtl/tkm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tkm_tb",
    "files": [
      "build/eco1/src/tb/tkm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=backpressure",
      "+test=ties",
      "+test=saturation",
      "+test=windows",
      "+test=backtoback",
      "+test=abort",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=live_windows"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tkm_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tkm_func.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_postings_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "In-Storage Embedded Accelerator for Sparse Pattern Processing"
    ]
  }
}
