# floorplan
# die 109.998 x 72.090 um: 1997 sites by 259 rows inside a 1.08 um margin
set core_sites 1997
set core_rows 259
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

# scan
set scan_enable_port scan_en
set scan_chains 4
set scan_stitched 0

# placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.60
