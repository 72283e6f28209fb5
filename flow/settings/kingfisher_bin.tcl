# floorplan
# The outline follows from the slice: four slices and three channels across,
# between the west and east columns, and two rows about the spine.
set slice_pattern {u_slice*}
set west_column 20.0
set east_column 25.0
set slice_channel 12.0
set spine 45.0
# The register file's AHB side stands under the AHB pins, north of the west
# pins of u_slice4, where the broadcast turns in. Its counter registers stay
# out, so that they sit with the counters and only the read data crosses the
# pin band.
set register_file_pattern {u_regfile.*}
set register_file_exclude {u_regfile.counter_value*}
set register_file_gap 2.0
set register_file_cone 1
set core_margin 1.08
set macro_halo 1.0
set tap_distance 20

# pins
set west_ports {prim_valid prim_data* prim_credit}
set west_pin_span 60.0
set north_ports {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}
set clock_ports {core_clk scan_en}
set reset_ports {core_rst_n}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# power grid
# M8 and M9 carry power only, so their straps are dense. The slices take
# their supply from the M7 straps at their M6 pins, and an M7 pair stands on
# each slice's centre column, where the slice draws its current. Twelve pairs
# to the slice pitch of 124.128 give 10.344, near the 10.8 of the first grid.
# The supply pins are the bump pads on M9.
set supply_pin_layers {}
set bump_layer M9
set bump_pad 16.0
set straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.5}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 1.5}
  M7 {width 0.544 spacing 0.256 per_slice 12}
  M8 {width 1.6 spacing 1.0 pitch 5.4 offset 4.0}
  M9 {width 1.6 spacing 1.0 pitch 5.4 offset 4.0}
}
set strap_connections {M2 M5 M5 M6 M6 M7 M7 M8 M8 M9}
set cut_pitch {M6 0.078 M7 0.078 M8 0.114}
set macro_connections {bin_slice M6 M7}

# scan
set scan_enable_port scan_en
set scan_chains 36
set scan_stitched 1
# The slices' chains pass straight from the pins through the slices. The top
# stitches only its own flops, three chains on core_clk and one on hclk.
set scan_chain_ports {32 33 34 35}
set scan_chain_clocks {core_clk core_clk core_clk hclk}
set scan_map scan_chains.map
set scan_column_width 4.0
set synchronizer_first_stage {*_sync.first_stage*}

# placement
set signal_layers M2-M7
set clock_layers M4-M7
# At 0.60 the east stages' register banks at 1 GHz packed gcells whose tracks
# the buses over them also need. The top's cells fill about a fifth of the rows
# outside the slices.
set place_density 0.50
# The buses from the slices' north-east pins to the east stages run along the
# spine's edges over u_slice3 and u_slice7. The placer put the east stages'
# logic and their repair buffers against those edges, a third of the area in
# a band 12 um high, so the wires hugged the slices' corners where they turn
# into the east column. These bands keep cells to 30% there during global
# placement, and the stages' logic moves into the spine's empty middle.
set spine_edge_bands {{381.5 80.5 506 92} {381.5 114 506 125.5}}
set spine_edge_density 30
# About 440 wires turn from each spine edge into the east column round the
# corner of u_slice3 or u_slice7. With their last repeaters in the spine's
# first rows they could take only the few gcell rows between those rows and the
# slice, and those were full. These keep-outs hold every cell out of the
# corners until the global route's repair, and reach 4.4 um into the east
# column, since ending at its edge lined the repeaters up along it.
set spine_corner_keepouts {{455 80.5 510 90} {455 116 510 125.5}}

# spares
# Thirty-six groups of eleven cells, 1% of the top's cells, at the register
# file's AHB side (on hclk), the issue stage and each east stage.
set spare_regions {
  regfile {u_regfile.*} {u_regfile.counter_value*} 6 hclk
  issue {u_issue.*} {} 6 core_clk
  east0 {g_east?0?.u_east.*} {} 3 core_clk
  east1 {g_east?1?.u_east.*} {} 3 core_clk
  east2 {g_east?2?.u_east.*} {} 3 core_clk
  east3 {g_east?3?.u_east.*} {} 3 core_clk
  east4 {g_east?4?.u_east.*} {} 3 core_clk
  east5 {g_east?5?.u_east.*} {} 3 core_clk
  east6 {g_east?6?.u_east.*} {} 3 core_clk
  east7 {g_east?7?.u_east.*} {} 3 core_clk
}
set spare_clearance 1.0

# clock tree
# The slices' core_clk pins are sinks of the tree, balanced against the
# insertion delay of their timing views. The top has no register file macro.
set sram_clock_pins {}
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 60

# timing repair
set setup_margin 10
# Legalizing the hold buffers of the global route stage took up to 14 ps of
# hold at FF from chain links with 12 ps here, so the top keeps more in hand.
set hold_margin 20
set sram_hold_uncertainty 8
set slew_margin 10
# Repair for crosstalk on the nets into and over the slices took 12,000
# buffers at the global route and overflowed the west column.
set crosstalk_repair 0
# Setup repair took out the placement buffers behind three AHB inputs, which
# then met logic with no buffer between.
set keep_port_buffers 1

# routing
set global_route_adjustment 0.20

# speed grade
if {[info exists ::env(GRADE)] && [file exists flow/settings/$::env(GRADE)/kingfisher_bin.tcl]} {
  source flow/settings/$::env(GRADE)/kingfisher_bin.tcl
}
