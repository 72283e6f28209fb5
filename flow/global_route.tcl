source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
source $::env(PNR_HOOKS)
set results $::env(RESULTS)
set report_file $results/reports/5_3_grt.rpt

read_db $results/5_2_cts.odb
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

# register file hold margin
set sram_clocks {}
foreach cell [get_cells -filter "ref_name == $sram_master"] {
  foreach pin $sram_clock_pins {
    lappend sram_clocks [get_pins [get_full_name $cell]/$pin]
  }
}
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clocks

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

# spine corner keep-outs
# The clock tree stage took them off, and its repair put buffers back into the
# corners. Those cells move out before the first route, so that the repairs
# below time them where they stand.
set keepouts {}
if {[info exists spine_corner_keepouts]} {
  foreach keepout $spine_corner_keepouts {
    lappend keepouts [create_blockage -region $keepout]
  }
  detailed_placement
}

global_route -congestion_report_file $results/reports/5_3_grt_congestion.rpt
estimate_parasitics -global_routing

# repair on routed estimates, then the chains again in the shift mode
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
read_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
read_sdc $::env(SDC)

# Both modes hold scan_en by case analysis, so repair leaves its buffer tree
# alone, though sign-off judges the slew there too. The tree is repaired
# without the case analysis, with a margin for the extracted wires.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
read_sdc $::env(SDC)
detailed_placement
# check_placement counts every tap under a blockage as a fault
foreach keepout $keepouts {
  odb::dbBlockage_destroy $keepout
}
check_placement

unset_clock_uncertainty -hold $sram_clocks
set report [open $report_file w]
puts $report "global route parasitics"
close $report
# The router writes the congestion report whenever the database holds
# global route markers, those of the first route too. The report of an
# earlier run and the first route's markers are deleted first, so a report
# stands exactly when this route left overflow.
file delete -force $results/reports/5_3_grt_congestion.rpt
set first_markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$first_markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $first_markers
}
tee -file $report_file -append -quiet [list global_route -verbose -congestion_report_file $results/reports/5_3_grt_congestion.rpt]
estimate_parasitics -global_routing
foreach corner {ss ff} {
  foreach delay {max min} {
    tee -file $report_file -append -quiet [list report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1]
  }
}
tee -file $report_file -append -quiet {report_tns -digits 1}
tee -file $report_file -append -quiet {report_checks -path_delay max -scenes ss -group_path_count 2 -fields {slew cap fanout} -digits 1}
tee -file $report_file -append -quiet {report_checks -path_delay min -scenes ff -group_path_count 2 -fields {slew cap fanout} -digits 1}
tee -file $report_file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
tee -file $report_file -append -quiet {report_design_area}

write_db $results/5_3_grt.odb
write_def $results/5_3_grt.def
