{
  "top": "tcf_top",
  "files": [
    "rtl/tcf_sync.sv",
    "rtl/tcf_clock_gate.sv",
    "rtl/tcf_sram_1r1w_128x64.sv",
    "rtl/tcf_sram_sp_128x64.sv",
    "rtl/tcf_sram_sp_256x64.sv",
    "rtl/tcf_bank_config.sv",
    "rtl/tcf_bank_splat.sv",
    "rtl/tcf_bank_vote.sv",
    "rtl/tcf_bank_window.sv",
    "rtl/tcf_bank_compare.sv",
    "rtl/tcf_bank_copy.sv",
    "rtl/tcf_bank.sv",
    "rtl/tcf_warp_config.sv",
    "rtl/tcf_warp_cordic.sv",
    "rtl/tcf_warp.sv",
    "rtl/tcf_reset.sv",
    "rtl/tcf_ring_link.sv",
    "rtl/tcf_ring_access.sv",
    "rtl/tcf_ring_node.sv",
    "rtl/tcf_top_check.sv",
    "rtl/tcf_top_compare.sv",
    "rtl/tcf_top_counter.sv",
    "rtl/tcf_top_fanout.sv",
    "rtl/tcf_top_gather.sv",
    "rtl/tcf_top_queue.sv",
    "rtl/tcf_top_regs.sv",
    "rtl/tcf_top_select.sv",
    "rtl/tcf_top_sequencer.sv",
    "rtl/tcf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tcf_tb",
    "files": [
      "tb/tcf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=window",
      "+test=sameword",
      "+test=frames",
      "+test=skips",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +verilator+rand+reset+2 +seed=3",
      "+test=reset_xfer",
      "+test=warpstress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcf_model.py",
  "macros": [
    "tcf_bank",
    "tcf_warp",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tcf_top/config.mk",
    "sdc": [
      "constraints/tcf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
