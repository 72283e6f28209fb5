{
  "top": "kingfisher_bin",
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
    "rtl/bin_slice.sv",
    "rtl/west_intake.sv",
    "rtl/box_unit.sv",
    "rtl/issue_broadcast.sv",
    "rtl/east_stage.sv",
    "rtl/ahb_regfile.sv",
    "rtl/event_counters.sv",
    "rtl/reset_control.sv",
    "rtl/kingfisher_bin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kingfisher_bin_tb",
    "files": [
      "tb/kingfisher_bin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
    "fakeregfile_128x64",
    "bin_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/kingfisher_bin.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
