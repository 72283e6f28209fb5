{
  "top": "bin_slice",
  "files": [
    "build/drop/rtl/kfb_pkg.sv",
    "build/drop/rtl/clock_gate.sv",
    "build/drop/rtl/sync_cell.sv",
    "build/drop/rtl/sram_2p_128x64.sv",
    "build/drop/rtl/lowest_set.sv",
    "build/drop/rtl/intake_filter.sv",
    "build/drop/rtl/range_array.sv",
    "build/drop/rtl/occupancy_bitmap.sv",
    "build/drop/rtl/tile_scanner.sv",
    "build/drop/rtl/tile_compare.sv",
    "build/drop/rtl/tile_picker.sv",
    "build/drop/rtl/window_control.sv",
    "build/drop/rtl/payload_ram.sv",
    "build/drop/rtl/release_fifo.sv",
    "build/drop/rtl/slice_output.sv",
    "build/drop/rtl/bin_slice.sv"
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
      "build/drop/rtl/west_intake.sv",
      "build/drop/rtl/box_unit.sv",
      "build/drop/rtl/issue_broadcast.sv",
      "build/drop/rtl/east_stage.sv",
      "build/drop/rtl/ahb_regfile.sv",
      "build/drop/rtl/event_counters.sv",
      "build/drop/rtl/reset_control.sv",
      "build/drop/rtl/kingfisher_bin.sv",
      "tb/kingfisher_bin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/drop"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +revision=drop",
      "+test=random +seed=1 +revision=drop",
      "+test=random +seed=2 +revision=drop",
      "+test=edges +revision=drop",
      "+test=scissor +revision=drop",
      "+test=state_close +revision=drop",
      "+test=core_reset +revision=drop",
      "+test=ahb_reset +revision=drop",
      "+test=counters +revision=drop",
      "+test=drop_cases +revision=drop"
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
