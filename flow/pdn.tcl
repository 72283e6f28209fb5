source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set results $::env(RESULTS)

read_db $results/1_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer strap} $straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
proc connect_layers {grid lower upper} {
  set options {}
  if {[dict exists $::cut_pitch $lower]} {
    set options [list -cut_pitch [dict get $::cut_pitch $lower]]
  }
  add_pdn_connect -grid $grid -layers [list $lower $upper] {*}$options
}
foreach {lower upper} $strap_connections {
  connect_layers core $lower $upper
}

# macro grids
# The register files take their supply on M4 from the M5 straps that cross
# them. The slices take theirs on M6 pins from the M7 straps of the top.
foreach {master lower upper} $macro_connections {
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo $macro_halo
  if {[info exists macro_straps]} {
    foreach {layer strap} $macro_straps {
      add_pdn_stripe -grid $master -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
    }
  }
  connect_layers $master $lower $upper
  if {[info exists macro_straps]} {
    connect_layers $master $upper [lindex $strap_connections end]
  }
}

pdngen

set report [open $results/reports/2_pdn.rpt w]
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set count 0
  foreach swire [$net getSWires] {
    incr count [llength [$swire getWires]]
  }
  puts $report "$name: $count shapes, [llength [$net getITerms]] cell pins, [llength [$net getBTerms]] block pins"
}
close $report

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
