{
  "top": "tcf_warp",
  "files": [
    "rtl/tcf_clock_gate.sv",
    "rtl/tcf_sram_sp_128x64.sv",
    "rtl/tcf_sram_sp_256x64.sv",
    "rtl/tcf_warp_config.sv",
    "rtl/tcf_warp_cordic.sv",
    "rtl/tcf_warp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tcf_tb",
    "files": [
      "rtl/tcf_sync.sv",
      "rtl/tcf_sram_1r1w_128x64.sv",
      "rtl/tcf_bank_config.sv",
      "rtl/tcf_bank_splat.sv",
      "rtl/tcf_bank_vote.sv",
      "rtl/tcf_bank_window.sv",
      "rtl/tcf_bank_compare.sv",
      "rtl/tcf_bank_copy.sv",
      "rtl/tcf_bank.sv",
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
      "rtl/tcf_top.sv",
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
    ],
    "instance": "dut.u_warp"
  },
  "spec": "doc/specification.rst",
  "model": "model/tcf_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tcf_warp/config.mk",
    "sdc": [
      "constraints/tcf_warp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
