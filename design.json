{
  "top": "mud_top",
  "files": [
    "rtl/mud_reset_sync.sv",
    "rtl/mud_sram_chan.sv",
    "rtl/mud_sram_resid.sv",
    "rtl/mud_sram_sym.sv",
    "rtl/mud_sram_terms.sv",
    "rtl/mud_multiplier.sv",
    "rtl/mud_divider.sv",
    "rtl/mud_ingress.sv",
    "rtl/mud_seq.sv",
    "rtl/mud_lane.sv",
    "rtl/mud_reduce.sv",
    "rtl/mud_solver.sv",
    "rtl/mud_terms.sv",
    "rtl/mud_demap.sv",
    "rtl/mud_egress.sv",
    "rtl/mud_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "mud_tb",
    "files": ["tb/mud_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+case=workload +max_cycles_per_re=261",
      "+case=burst +max_cycles_per_re=261",
      "+case=modulations",
      "+case=modulations +stall=1 +seed=1",
      "+case=reset",
      "+case=reset_window +reset_traffic=1",
      "+case=noise_change",
      "+case=short_groups +max_drain=5356",
      "+case=malformed",
      "+case=extremes",
      "+case=malformed +stall=1 +seed=2",
      "+case=noise_change +stall=1 +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mud_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64", "fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_re", "claimed": 253.18},
  "lineage": {"kind": "own", "documents": ["Low-Complexity 2-Coordinates Descent for Near-Optimal MMSE Soft-Output Massive MIMO Uplink Data Detection", "3GPP TS 38.211"]}
}
