{
  "top": "swag",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "swag_tb",
    "files": [
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeram7_128x64.sv",
      "tb/swag_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/engine"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=window1 +valid_pct=90 +seed=1",
      "+test=window3 +seed=2",
      "+test=window8 +emit_ready_pct=60 +spill_ready_pct=60 +valid_pct=80 +seed=3",
      "+test=clear +emit_ready_pct=80 +seed=4",
      "+test=spill +spill_ready_pct=50 +spill_stall=800 +seed=5",
      "+test=wrap",
      "+test=reset",
      "+test=reset +emit_ready_pct=70 +spill_ready_pct=70 +valid_pct=70 +seed=6",
      "+test=stress +emit_ready_pct=80 +emit_stall=1000 +seed=7",
      "+test=window3 +emit_ready_pct=30 +spill_ready_pct=30 +valid_pct=50 +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/swag_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_128x64", "swag_slice"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/swag_func.sdc"]},
  "goal": {"figure": "bench_events_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
