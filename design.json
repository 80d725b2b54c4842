{
  "top": "kokopo_pdcch",
  "files": [
    "rtl/pdcch_pkg.sv",
    "rtl/pdcch_gold_jump_pkg.sv",
    "rtl/pdcch_axi_regs.sv",
    "rtl/pdcch_booth_mul.sv",
    "rtl/pdcch_chest.sv",
    "rtl/pdcch_chest_map.sv",
    "rtl/pdcch_clock_gate.sv",
    "rtl/pdcch_ctrl.sv",
    "rtl/pdcch_gold.sv",
    "rtl/pdcch_intf.sv",
    "rtl/pdcch_lane.sv",
    "rtl/pdcch_lane_ctrl.sv",
    "rtl/pdcch_llr_mem.sv",
    "rtl/pdcch_ranker.sv",
    "rtl/pdcch_ranker_first.sv",
    "rtl/pdcch_ranker_issue.sv",
    "rtl/pdcch_ranker_list.sv",
    "rtl/pdcch_ranker_port.sv",
    "rtl/pdcch_ranker_score.sv",
    "rtl/pdcch_ranker_words.sv",
    "rtl/pdcch_raw_arb.sv",
    "rtl/pdcch_reg_map.sv",
    "rtl/pdcch_reset_sync.sv",
    "rtl/pdcch_rsqrt.sv",
    "rtl/pdcch_solver.sv",
    "rtl/pdcch_solver_mul.sv",
    "rtl/pdcch_sram_128x64.sv",
    "rtl/pdcch_sram_256x128.sv",
    "rtl/pdcch_wht_arb.sv",
    "rtl/kokopo_pdcch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kokopo_pdcch_tb",
    "files": [
      "tb/pdcch_tb_pkg.sv",
      "tb/pdcch_tb_axi_master.sv",
      "tb/pdcch_tb_fft_source.sv",
      "tb/pdcch_tb_decoder.sv",
      "tb/kokopo_pdcch_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full",
      "+test=small",
      "+test=dmrs",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_len",
      "+test=axi",
      "+test=fft_leftover",
      "+test=start_rules"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pdcch_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/kokopo_pdcch_func.sdc"
    ]
  },
  "goal": {
    "figure": "demod_fixed_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
