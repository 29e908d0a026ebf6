{
  "top": "swag",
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
    "build/eco/src/rtl/swag_slice.sv",
    "build/eco/src/rtl/swag_reset.sv",
    "build/eco/src/rtl/swag_hash.sv",
    "build/eco/src/rtl/swag_unhash.sv",
    "build/eco/src/rtl/swag_ingest.sv",
    "build/eco/src/rtl/swag_divider.sv",
    "build/eco/src/rtl/swag_pane.sv",
    "build/eco/src/rtl/swag_lane_queue.sv",
    "build/eco/src/rtl/swag_command_queue.sv",
    "build/eco/src/rtl/swag_cmd_port.sv",
    "build/eco/src/rtl/swag_crossbar.sv",
    "build/eco/src/rtl/swag_link.sv",
    "build/eco/src/rtl/swag_merge_stage.sv",
    "build/eco/src/rtl/swag_packer.sv",
    "build/eco/src/rtl/swag_axis_out.sv",
    "build/eco/src/rtl/swag_result_merge.sv",
    "build/eco/src/rtl/swag_spill_merge.sv",
    "build/eco/src/rtl/swag.sv"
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
      "build/eco/src/tb/swag_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/engine"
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
      "+test=reset",
      "+test=stress +emit_ready_pct=80 +emit_stall=1000 +seed=7",
      "+test=window3 +emit_ready_pct=30 +spill_ready_pct=30 +valid_pct=50 +seed=8",
      "+test=saturate",
      "+test=saturate_workload +emit_ready_pct=70 +spill_ready_pct=70 +valid_pct=90 +seed=11"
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
