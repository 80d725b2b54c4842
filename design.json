{
  "top": "kokopo_pdcch",
  "files": [
    "rtl/pdcch_pkg.sv",
    "rtl/pdcch_clock_gate.sv",
    "rtl/pdcch_reset_sync.sv",
    "rtl/pdcch_sram_256x128.sv",
    "rtl/pdcch_sram_128x64.sv",
    "rtl/pdcch_raw_arb.sv",
    "rtl/pdcch_wht_arb.sv",
    "rtl/pdcch_llr_mem.sv",
    "rtl/pdcch_reg_map.sv",
    "rtl/kokopo_pdcch.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "kokopo_pdcch_tb",
    "files": ["tb/kokopo_pdcch_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/pdcch_model.py",
  "macros": ["fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/kokopo_pdcch_func.sdc"]},
  "goal": {"figure": "demod_fixed_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
