{
  "top": "swag_slice",
  "files": [
    "rtl/check_arm.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_1p_128x64.sv",
    "rtl/slice_command_buffer.sv",
    "rtl/slice_slot_state.sv",
    "rtl/slice_sweep_cursor.sv",
    "rtl/slice_issue.sv",
    "rtl/slice_forward.sv",
    "rtl/slice_pane_combine.sv",
    "rtl/slice_step_datapath.sv",
    "rtl/slice_front_rebuild.sv",
    "rtl/slice_record_buffer.sv",
    "rtl/slice_spill_queue.sv",
    "rtl/swag_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "swag_slice_tb",
    "files": [
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeram7_128x64.sv",
      "tb/swag_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/slice"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +result_every=4 +spill_every=1",
      "+test=same_key +result_percent=70 +spill_percent=70 +seed=1",
      "+test=windows +result_percent=50 +seed=2",
      "+test=lag +result_every=2",
      "+test=clear +result_percent=40 +seed=3",
      "+test=reuse +result_percent=80 +spill_percent=80 +seed=4",
      "+test=miss_storm +result_percent=50 +spill_percent=30 +seed=5",
      "+test=wrap",
      "+test=reset +result_percent=60 +spill_percent=60 +seed=6",
      "+test=random_1 +result_percent=75 +spill_percent=50 +seed=7",
      "+test=random_2 +result_every=3 +spill_every=2",
      "+test=reuse_tag +result_percent=60 +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/swag_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/swag_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
