{
  "top": "swag",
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
    "rtl/swag_slice.sv",
    "rtl/swag_reset.sv",
    "rtl/swag_hash.sv",
    "rtl/swag_unhash.sv",
    "rtl/swag_ingest.sv",
    "rtl/swag_divider.sv",
    "rtl/swag_pane.sv",
    "rtl/swag_lane_queue.sv",
    "rtl/swag_command_queue.sv",
    "rtl/swag_cmd_port.sv",
    "rtl/swag_crossbar.sv",
    "rtl/swag_link.sv",
    "rtl/swag_merge_stage.sv",
    "rtl/swag_packer.sv",
    "rtl/swag_axis_out.sv",
    "rtl/swag_result_merge.sv",
    "rtl/swag_spill_merge.sv",
    "rtl/swag.sv"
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
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "swag_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/swag_func.sdc"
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
