source flow/settings/platform.tcl
set level $::env(LEVEL)
set build $::env(FLOW_BUILD)
set out $::env(OUT)

# inputs
set inputs [list $build/$level/6_final.odb $build/$level/6_final.spef]
if {$level eq "kingfisher_bin"} {
  foreach corner {ss ff} {
    lappend inputs $build/bin_slice/bin_slice_$corner.lib
  }
}
foreach input $inputs {
  if {![file isfile $input]} {
    error "missing input $input"
  }
}

# routed level, timed at SS and FF as in the flow's final stage
read_db $build/$level/6_final.odb
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
  if {$level eq "kingfisher_bin"} {
    read_liberty -corner $corner $build/bin_slice/bin_slice_$corner.lib
  }
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
read_spef $build/$level/6_final.spef

# A short SPEF is read without an error and leaves nets at zero wire load, so
# every net that reaches a load must carry parasitics. Extraction writes none
# for a net without a load (unused carries and register file outputs).
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_ports $name]
  }
  set net [get_nets -of_objects $driver]
  if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
if {$unannotated > 0 || ![regexp {Found 0 partially unannotated} $annotation]} {
  error "$unannotated loaded nets without parasitics in $build/$level/6_final.spef"
}

# endpoints that only the scan chains use
set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
if {[llength $scan_flops] == 0} {
  error "no scan flop in $level"
}
set scan_endpoints [concat [get_pins -of_objects $scan_flops -filter "name == SI"] \
  [get_pins -of_objects $scan_flops -filter "name == SE"] [get_ports scan_out*]]
set slices [get_cells -filter "ref_name == bin_slice" *]
if {[llength $slices] > 0} {
  set scan_endpoints [concat $scan_endpoints [get_pins -of_objects $slices -filter "name =~ scan_in*"] \
    [get_pins -of_objects $slices -filter "name == scan_en"]]
}
set excluded [dict create]
foreach pin $scan_endpoints {
  dict set excluded [get_full_name $pin] 1
}

# One path per endpoint, and more endpoints per group than there are scan
# endpoints, so the list holds the worst functional endpoint of every group.
proc worst_ends {delay corner} {
  global excluded
  set count [expr {[dict size $excluded] + 1}]
  set ends [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count $count \
    -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no $delay path at $corner"
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {![dict exists $excluded [get_full_name [get_property $end endpoint]]]} {
      return [list $worst $end]
    }
  }
  error "no $delay path at $corner outside the scan chains"
}

proc path_line {check corner kind end} {
  format "%-5s %s %-10s %+7.1f ps  %s to %s" $check $corner $kind [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set lines [list [format "%s in %s, core_clk %.0f ps, %d scan endpoints left out" $level $build \
  [get_property [get_clocks core_clk] period] [dict size $excluded]]]
set paths $out.paths
file delete $paths
foreach {check delay corner} {setup max ss hold min ff} {
  lassign [worst_ends $delay $corner] worst functional
  lappend lines [path_line $check $corner all $worst]
  lappend lines [path_line $check $corner functional $functional]
  foreach end [list $worst $functional] {
    report_checks -path_delay $delay -scenes $corner -to [get_property $end endpoint] -fields {slew cap fanout} \
      -digits 1 >> $paths
  }
}

set report [open $out w]
puts $report [join $lines \n]
close $report
