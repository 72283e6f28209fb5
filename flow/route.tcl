source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set results $::env(RESULTS)

read_db $results/5_3_grt.odb
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
  if {$level eq "kingfisher_bin"} {
    read_liberty -corner $corner $::env(SLICE_VIEWS)/bin_slice_$corner.lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/reports/5_4_route_drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement

write_db $results/5_4_route.odb
write_def $results/5_4_route.def
