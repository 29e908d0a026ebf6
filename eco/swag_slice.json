{
  "top": "swag_slice",
  "files": [
    "build/eco/src/rtl/check_arm.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_2p_128x64.sv",
    "build/eco/src/rtl/sram_1p_128x64.sv",
    "build/eco/src/rtl/slice_command_buffer.sv",
    "build/eco/src/rtl/slice_slot_state.sv",
    "build/eco/src/rtl/slice_sweep_cursor.sv",
    "build/eco/src/rtl/slice_issue.sv",
    "build/eco/src/rtl/slice_forward.sv",
    "build/eco/src/rtl/slice_pane_combine.sv",
    "build/eco/src/rtl/slice_step_datapath.sv",
    "build/eco/src/rtl/slice_front_rebuild.sv",
    "build/eco/src/rtl/slice_record_buffer.sv",
    "build/eco/src/rtl/slice_spill_queue.sv",
    "build/eco/src/rtl/swag_slice.sv"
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
      "build/eco/src/tb/swag_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/slice"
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
      "+test=saturate +max_cycles=1000000"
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
