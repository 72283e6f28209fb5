source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set results $::env(RESULTS)
set report_file $results/reports/4_place.rpt
set report [open $report_file w]
set failures {}

read_db $results/3_scan.odb
foreach lib [liberty_files ss] {
  read_liberty $lib
}
if {$level eq "kingfisher_bin"} {
  read_liberty $::env(SLICE_VIEWS)/bin_slice_ss.lib
}

# constraints
# Every warning of the reader stops the stage, since nearly all of them name
# an object that the netlist lacks.
tee -variable sdc_messages -quiet [list read_sdc $::env(SDC)]
puts $report "read_sdc $::env(SDC)"
foreach line [split $sdc_messages \n] {
  if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
    puts $report "  $line"
    lappend failures "constraint: $line"
  }
}

source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing-driven global placement, repair and legalization
# The spine's edge bands steer global placement alone. Kept through repair and
# legalization, they pushed the buffers at u_slice2's and u_slice6's pins onto
# those slices' corners and packed the east stages' logic into rows along their
# inner edges, and the global route overflowed at both.
set bands {}
if {[info exists spine_edge_bands]} {
  foreach band $spine_edge_bands {
    lappend bands [create_blockage -region $band -max_density $spine_edge_density]
  }
}
if {[info exists spine_corner_keepouts]} {
  foreach keepout $spine_corner_keepouts {
    create_blockage -region $keepout
  }
}
global_placement -timing_driven -routability_driven -density $place_density
foreach band $bands {
  odb::dbBlockage_destroy $band
}
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
estimate_parasitics -placement

# timing at the slow corner
puts $report "\nsetup at the slow corner, placement parasitics, ideal clocks"
close $report
tee -file $report_file -append -quiet {report_worst_slack -max -digits 1}
tee -file $report_file -append -quiet {report_tns -digits 1}
tee -file $report_file -append -quiet {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1}
tee -file $report_file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
tee -file $report_file -append -quiet {report_design_area}
set report [open $report_file a]

# constraint gaps
tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
puts $report "\ncheck_setup"
foreach line [split $setup_messages \n] {
  if {[string trim $line] ne ""} {
    puts $report "  $line"
  }
  if {[string match -nocase *warning* $line]} {
    lappend failures "check_setup: $line"
  }
}

# macro legality
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts $report "\nmacros: [llength $macros]"
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $results/reports/4_place_$net.grid} message]} {
    lappend failures "supply $net: $message"
  } else {
    puts $report "supply $net connected"
  }
}

puts $report "\nchecks: [llength $failures] failed"
foreach failure $failures {
  puts $report "  FAIL $failure"
}
close $report
write_def $results/4_place.def
if {[llength $failures] > 0} {
  error "[llength $failures] checks failed, see $report_file"
}
write_db $results/4_place.odb
write_verilog $results/4_place.v

# congestion, from a trial global route
tee -file $report_file -append -quiet [list global_route -allow_congestion -verbose \
  -congestion_report_file $results/reports/4_place_congestion.rpt]
