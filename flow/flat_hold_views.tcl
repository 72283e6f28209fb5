# The top at a routed stage (HOLD_SOURCE), as a netlist and its extracted
# parasitics (HOLD_VIEWS), for flat timing with the routed slices
# (flow/flat_hold.tcl).
source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set results $::env(RESULTS)

set views $results/$::env(HOLD_VIEWS)
read_db $results/$::env(HOLD_SOURCE).odb
write_verilog $views.v

# extraction as the final stage makes it (flow/finish.tcl)
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(SLICE_VIEWS)/bin_slice_$corner.lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views.spef
