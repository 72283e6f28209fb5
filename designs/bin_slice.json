{
  "top": "bin_slice",
  "files": [
    "rtl/kfb_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/lowest_set.sv",
    "rtl/intake_filter.sv",
    "rtl/range_array.sv",
    "rtl/occupancy_bitmap.sv",
    "rtl/tile_scanner.sv",
    "rtl/tile_compare.sv",
    "rtl/tile_picker.sv",
    "rtl/window_control.sv",
    "rtl/payload_ram.sv",
    "rtl/release_fifo.sv",
    "rtl/slice_output.sv",
    "rtl/bin_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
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
    "top": "kingfisher_bin_tb",
    "files": [
      "rtl/west_intake.sv",
      "rtl/box_unit.sv",
      "rtl/issue_broadcast.sv",
      "rtl/east_stage.sv",
      "rtl/ahb_regfile.sv",
      "rtl/event_counters.sv",
      "rtl/reset_control.sv",
      "rtl/kingfisher_bin.sv",
      "tb/kingfisher_bin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=edges",
      "+test=scissor",
      "+test=state_close",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=counters"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kingfisher_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bin_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
