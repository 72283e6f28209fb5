source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
source flow/settings/flat_hold.tcl
source $::env(PNR_HOOKS)
set results $::env(RESULTS)
set report_file $results/reports/5_6_hold.rpt

# Hold at the top's ends as flat timing sees them
# The top's own timing counts each port's budget from the mean clock arrival
# at the top's registers, and flat timing from the mean over every register
# of the clock, the slices' among them, which arrive earlier. A path from an
# input port thus has less hold in flat timing than in the top's repair,
# which cannot see the slices' registers. This stage reads the ends that
# flat timing finds under the target (flow/flat_hold_find.tcl, one corner a
# session) and puts hold buffers before each such end's pin on the routed
# layout, enough to reach the aim by the buffer's least delay at FF, and no
# more than its setup slack at SS allows. Make times the result flat again.

proc read_ends {file} {
  set ends {}
  set in [open $file]
  set header [gets $in]
  if {![regexp {^corner \w+ worst_hold [-0-9.]+$} $header]} {
    error "$file: no header"
  }
  while {[gets $in line] >= 0} {
    if {![regexp {^end (\S+) ([-0-9.]+) (top|slice)$} $line -> pin slack where]} {
      error "$file: unparsed line '$line'"
    }
    lappend ends [list $pin $slack $where]
  }
  close $in
  return $ends
}

# the worst flat slack of each end over both corners
set worst {}
foreach corner {ss ff} {
  foreach end [read_ends $results/reports/5_6_hold_flat_$corner.txt] {
    lassign $end pin slack where
    if {$where ne "top"} {
      error "flat hold of $pin is [format %.2f $slack] ps inside a slice, which the top cannot mend"
    }
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
}

set report [open $report_file w]
puts $report "ends of the top under [format %.1f $flat_hold_target] ps of flat hold slack, aimed at [format %.1f $flat_hold_aim] ps"
if {![dict size $worst]} {
  puts $report "none: the layout is that of the hold trim"
  close $report
  file copy -force $results/5_5_trim.odb $results/5_6_hold.odb
  file copy -force $results/5_5_trim.def $results/5_6_hold.def
} else {

  read_db $results/5_5_trim.odb
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(SLICE_VIEWS)/bin_slice_$corner.lib
  }
  set ::clock_tree_built 1
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  read_spef $results/5_6_hold_in.spef
  read_sdc $::env(SDC)
  set block [ord::get_db_block]

  # a pin by its full name, brackets taken as they stand
  proc pin_named {name} {
    get_pins [string map {[ \\[ ] \\]} $name]
  }

  global_route -start_incremental
  set inserted 0
  dict for {pin flat} $worst {
    set need [expr {$flat_hold_aim - $flat}]
    set count [expr {int(ceil($need / $flat_hold_least_gain))}]
    set setup_path [lindex [find_timing_paths -to [pin_named $pin] -path_delay max -scenes ss] 0]
    set setup [get_property $setup_path slack]
    if {$count > $flat_hold_most_buffers || $setup - $count * $flat_hold_setup_cost < $flat_hold_setup_floor} {
      error "cannot mend $pin: flat hold [format %.2f $flat] ps needs $count buffers, setup [format %.1f $setup] ps at SS"
    }
    set slash [string last / $pin]
    if {$slash < 0} {
      error "cannot mend $pin: a port of the top"
    }
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    for {set i 0} {$i < $count} {incr i} {
      set buffer [insert_buffer -buffer_cell $flat_hold_cell -load_pins [pin_named $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name flat_hold]
      incr inserted
    }
    puts $report [format "%7.2f  %s: %d x %s, setup %.1f ps at SS before" $flat $pin $count $flat_hold_cell $setup]
  }
  remove_fillers
  detailed_placement
  check_placement
  global_route -end_incremental
  puts $report "$inserted hold buffers put in"
  close $report

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/reports/5_6_hold_drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement

  write_db $results/5_6_hold.odb
  write_def $results/5_6_hold.def
}
