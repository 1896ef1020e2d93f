{
  "top": "tcf_top",
  "files": [
    "build/metal_eco/src/rtl/tcf_sync.sv",
    "build/metal_eco/src/rtl/tcf_clock_gate.sv",
    "build/metal_eco/src/rtl/tcf_sram_1r1w_128x64.sv",
    "build/metal_eco/src/rtl/tcf_sram_sp_128x64.sv",
    "build/metal_eco/src/rtl/tcf_sram_sp_256x64.sv",
    "build/metal_eco/src/rtl/tcf_bank_config.sv",
    "build/metal_eco/src/rtl/tcf_bank_splat.sv",
    "build/metal_eco/src/rtl/tcf_bank_vote.sv",
    "build/metal_eco/src/rtl/tcf_bank_window.sv",
    "build/metal_eco/src/rtl/tcf_bank_compare.sv",
    "build/metal_eco/src/rtl/tcf_bank_copy.sv",
    "build/metal_eco/src/rtl/tcf_bank.sv",
    "build/metal_eco/src/rtl/tcf_warp_config.sv",
    "build/metal_eco/src/rtl/tcf_warp_cordic.sv",
    "build/metal_eco/src/rtl/tcf_warp.sv",
    "build/metal_eco/src/rtl/tcf_reset.sv",
    "build/metal_eco/src/rtl/tcf_ring_link.sv",
    "build/metal_eco/src/rtl/tcf_ring_access.sv",
    "build/metal_eco/src/rtl/tcf_ring_node.sv",
    "build/metal_eco/src/rtl/tcf_top_check.sv",
    "build/metal_eco/src/rtl/tcf_top_compare.sv",
    "build/metal_eco/src/rtl/tcf_top_counter.sv",
    "build/metal_eco/src/rtl/tcf_top_fanout.sv",
    "build/metal_eco/src/rtl/tcf_top_gather.sv",
    "build/metal_eco/src/rtl/tcf_top_queue.sv",
    "build/metal_eco/src/rtl/tcf_top_regs.sv",
    "build/metal_eco/src/rtl/tcf_top_select.sv",
    "build/metal_eco/src/rtl/tcf_top_sequencer.sv",
    "build/metal_eco/src/rtl/tcf_top.sv"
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
      "build/eco/src/tb/tcf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/late_drop"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/late_drop",
      "+test=stalls +cases=tests/cases/late_drop",
      "+test=window +cases=tests/cases/late_drop",
      "+test=sameword +min_ring_reset +cases=tests/cases/late_drop",
      "+test=reset_both +first_read_status +verilator+rand+reset+2 +seed=3 +cases=tests/cases/late_drop",
      "+test=eco_equal +cases=tests/cases/late_drop",
      "+test=eco_idle +cases=tests/cases/late_drop",
      "+test=eco_live +cases=tests/cases/late_drop",
      "+test=eco_lower +cases=tests/cases/late_drop",
      "+test=eco_replace +cases=tests/cases/late_drop",
      "+test=eco_ring +cases=tests/cases/late_drop",
      "+test=eco_sameword +cases=tests/cases/late_drop"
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
