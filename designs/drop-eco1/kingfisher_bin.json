{
  "top": "kingfisher_bin",
  "files": [
    "build/drop-eco1/rtl/kfb_pkg.sv",
    "build/drop-eco1/rtl/clock_gate.sv",
    "build/drop-eco1/rtl/sync_cell.sv",
    "build/drop-eco1/rtl/sram_2p_128x64.sv",
    "build/drop-eco1/rtl/lowest_set.sv",
    "build/drop-eco1/rtl/intake_filter.sv",
    "build/drop-eco1/rtl/range_array.sv",
    "build/drop-eco1/rtl/occupancy_bitmap.sv",
    "build/drop-eco1/rtl/tile_scanner.sv",
    "build/drop-eco1/rtl/tile_compare.sv",
    "build/drop-eco1/rtl/tile_picker.sv",
    "build/drop-eco1/rtl/window_control.sv",
    "build/drop-eco1/rtl/payload_ram.sv",
    "build/drop-eco1/rtl/release_fifo.sv",
    "build/drop-eco1/rtl/slice_output.sv",
    "build/drop-eco1/rtl/bin_slice.sv",
    "build/drop-eco1/rtl/west_intake.sv",
    "build/drop-eco1/rtl/box_unit.sv",
    "build/drop-eco1/rtl/issue_broadcast.sv",
    "build/drop-eco1/rtl/east_stage.sv",
    "build/drop-eco1/rtl/ahb_regfile.sv",
    "build/drop-eco1/rtl/event_counters.sv",
    "build/drop-eco1/rtl/reset_control.sv",
    "build/drop-eco1/rtl/kingfisher_bin.sv"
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
      "tests/cases/drop"
    ],
    "seconds": 40,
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
  "model": "build/drop-eco1/rtl/model/kingfisher_model.py",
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
