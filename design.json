{
  "top": "tkm",
  "files": [
    "rtl/tkm_sync.sv",
    "rtl/tkm_reset_sync.sv",
    "rtl/tkm_clock_gate.sv",
    "rtl/tkm_sram_2p.sv",
    "rtl/tkm_regs.sv",
    "rtl/tkm_ingress.sv",
    "rtl/tkm_aligner.sv",
    "rtl/tkm_mul.sv",
    "rtl/tkm_xbar.sv",
    "rtl/tkm_bank.sv",
    "rtl/tkm_prune.sv",
    "rtl/tkm_cand_queue.sv",
    "rtl/tkm_result_slice.sv",
    "rtl/tkm_sorter.sv",
    "rtl/tkm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "tb/tkm_tb.sv"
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
