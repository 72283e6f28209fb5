# floorplan
# die 112.158 x 79.380 um: 2037 sites by 286 rows inside a 1.08 um margin
set core_sites 2037
set core_rows 286
set core_margin 1.08
set target_utilization 0.50
set utilization_tolerance 0.05

set payload_pattern {*u_payload*}
set fifo_pattern {*u_release*}
set macro_halo 1.0
set pin_channel 9.0
set pin_channel_density 30
set tap_distance 20

# pins, drawn for the south row so that the spine side is north
set pin_band 24.0
set west_ports {bcast_valid bcast_prim* bcast_box* bcast_flags* slice_id* rst_n window_free scan_in*}
set east_ports {out_valid out_data* out_credit scan_out*}
set north_ports {core_clk scan_en}
set north_pin_span 6.0
# Side pins stay on M4, because pins on two horizontal layers of different
# pitch cannot all land on the top's tracks in the mirrored north row.
set pin_layers_horizontal {M4}
set pin_layers_vertical {M5}

# power grid
set supply_pin_layers M6
set straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.5}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 1.5}
}
set strap_connections {M2 M5 M5 M6}
set cut_pitch {}
set macro_connections {fakeregfile_128x64 M4 M5}
# The drop analysis draws a register file's current at the middle of each of
# its M4 supply pins. A strap pair over the middle, and one either side,
# carries it up to M6 over short M4 runs.
set macro_straps {
  M5 {width 0.12 spacing 0.072 pitch 2.7 offset 1.324}
}

# scan
set scan_enable_port scan_en
set scan_chains 4
set scan_stitched 1
set scan_map scan_chains.map
# Each chain takes a band of equal flop count, from south to north, and snakes
# through it in columns of this width from the west pins to the east pins.
set scan_column_width 4.0

# placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.60

# spares
# Sixteen groups of eleven cells, 1% of the slice's cells, at the window
# control and the output stage, whose record select is the likeliest to change.
set spare_regions {
  window {u_window.*} {} 8 core_clk
  output {u_output.*} {} 8 core_clk
}
set spare_clearance 1.0

# clock tree
# The register files' clock pins join the tree at the leaf net of the nearest
# register, because the tree builder would give them a macro tree of their own.
set sram_clock_pins {wclk rclk}
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 60

# timing repair
set setup_margin 10
set hold_margin 12
# Repair gives the register file clock pins 8 ps more hold uncertainty than
# the constraints do, so that their inputs keep hold in flat timing of the
# top, which reads a block's hold a few ps worse than the block alone.
set sram_hold_uncertainty 16
set slew_margin 10

# routing
set global_route_adjustment 0.20

# speed grade
if {[info exists ::env(GRADE)] && [file exists flow/settings/$::env(GRADE)/bin_slice.tcl]} {
  source flow/settings/$::env(GRADE)/bin_slice.tcl
}
