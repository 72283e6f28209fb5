source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/eco_wires.tcl
set results $::env(RESULTS)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
if {$level eq "kingfisher_bin"} {
  read_lef $::env(SLICE_VIEWS)/bin_slice.lef
}
read_def $results/5_4_route.def
set block [ord::get_db_block]

set wire_after 0
foreach net [$block getNets] {
  incr wire_after [wire_length $net]
}
set antennas [check_antennas -report_file $results/reports/eco_antenna.rpt]
set rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  incr rules [$layer hasDefaultAntennaRule]
}
set report [open $results/reports/eco.rpt a]
puts $report [format "\nwire after %.3f um" [expr {double($wire_after) / [$block getDbUnitsPerMicron]}]]
puts $report "antenna violations $antennas, with antenna rules on $rules layers"
close $report

write_db $results/5_4_route.odb
