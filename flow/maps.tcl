source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set results $::env(RESULTS)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
if {$level eq "kingfisher_bin"} {
  read_lef $::env(SLICE_VIEWS)/bin_slice.lef
}
read_def $results/5_3_grt.def

# the global route again, with the stage's layers and adjustment, since a
# database keeps no congestion
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -allow_congestion

# density in squares of a few rows
gui::set_heatmap Placement GridX 2.16
gui::set_heatmap Placement GridY 2.16

# the maps as tables, drawn by flow/heatmap.py
gui::dump_heatmap Routing $results/reports/5_3_grt_congestion_map.csv
gui::dump_heatmap Placement $results/reports/5_3_grt_density_map.csv
exit
