{
  "top": "swag",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/swag_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_128x64", "swag_slice"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/swag_func.sdc"]},
  "goal": {"figure": "bench_events_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
