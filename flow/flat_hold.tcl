source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
source flow/settings/flat_hold.tcl
source $::env(PNR_HOOKS)
set results $::env(RESULTS)
set report_file $results/reports/5_6_hold.rpt

# Hold and setup at the top's ends as flat timing sees them
# The top's own timing counts each port's budget from the mean clock arrival
# at the top's registers, and flat timing from the mean over every register
# of the clock, the slices' among them, which arrive earlier. A path from an
# input port thus has less hold in flat timing than in the top's repair, and
# a path to an output port less setup, since the repair cannot see the
# slices' registers. This stage reads the ends that flat timing finds under
# a target (flow/flat_hold_find.tcl, one corner a session). It puts hold
# buffers before each short end's pin on the routed layout, enough to reach
# the aim by the buffer's least delay at FF and no more than its setup slack
# at SS allows, and sizes up the buffers and inverters of each late end's
# path in the top. Make times the result flat again.

proc read_ends {file} {
  set ends {}
  set in [open $file]
  set header [gets $in]
  if {![regexp {^corner \w+ worst_hold [-0-9.]+ worst_setup [-0-9.]+$} $header]} {
    error "$file: no header"
  }
  while {[gets $in line] >= 0} {
    if {![regexp {^(end|late) (\S+) ([-0-9.]+) (top|slice)$} $line -> kind pin slack where]} {
      error "$file: unparsed line '$line'"
    }
    lappend ends [list $kind $pin $slack $where]
  }
  close $in
  return $ends
}

# the worst flat slack of each end over both corners
set worst {}
set late {}
foreach corner {ss ff} {
  foreach end [read_ends $results/reports/5_6_hold_flat_$corner.txt] {
    lassign $end kind pin slack where
    set check [expr {$kind eq "end" ? "hold" : "setup"}]
    if {$where ne "top"} {
      error "flat $check of $pin is [format %.2f $slack] ps inside a slice, which the top cannot mend"
    }
    set ends [expr {$kind eq "end" ? "worst" : "late"}]
    if {![dict exists [set $ends] $pin] || $slack < [dict get [set $ends] $pin]} {
      dict set $ends $pin $slack
    }
  }
}

set report [open $report_file w]
puts $report "ends of the top under [format %.1f $flat_hold_target] ps of flat hold slack, aimed at [format %.1f $flat_hold_aim] ps"
puts $report "ends of the top under [format %.1f $flat_setup_target] ps of flat setup slack, aimed at [format %.1f $flat_setup_aim] ps"
if {![dict size $worst] && ![dict size $late]} {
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

  # a pin or port by its full name, brackets taken as they stand
  proc pin_named {name} {
    set name [string map {[ \\[ ] \\]} $name]
    if {[string first / $name] < 0} {
      return [get_ports $name]
    }
    get_pins $name
  }

  proc setup_slack {pin} {
    get_property [lindex [find_timing_paths -to [pin_named $pin] -path_delay max -scenes ss] 0] slack
  }

  # the next drive of a buffer or inverter in its family and threshold, or nothing
  proc drive_up {master} {
    if {![regexp {^(BUF|INV)(x\w+)(_ASAP7_75t_\w+)$} $master -> family drive flavour]} {
      return ""
    }
    set sizes [dict get $::flat_setup_sizes $family]
    foreach size [lrange $sizes [expr {[lsearch -exact $sizes $family$drive] + 1}] end] {
      if {[llength [get_lib_cells -quiet */$size$flavour]]} {
        return $size$flavour
      }
    }
    return ""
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
  dict for {pin flat} $late {
    set before [setup_slack $pin]
    set goal [expr {$before + $flat_setup_aim - $flat}]
    set steps {}
    while {[setup_slack $pin] < $goal} {
      if {[llength $steps] == $flat_setup_most_steps} {
        error "cannot mend $pin: flat setup [format %.2f $flat] ps, [format %.1f [setup_slack $pin]] ps of [format %.1f $goal] after [llength $steps] steps"
      }
      set now [setup_slack $pin]
      set best {}
      set best_slack $now
      set path [lindex [find_timing_paths -to [pin_named $pin] -path_delay max -scenes ss] 0]
      foreach point [get_property $path points] {
        set driver [get_property $point pin]
        if {[get_property $driver is_port] || [get_property $driver direction] ne "output"} {
          continue
        }
        set inst [get_property $driver instance]
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        set bigger [drive_up $master]
        if {[regexp {^u_slice[0-7]/} $name] || $bigger eq ""} {
          continue
        }
        replace_cell $inst $bigger
        set trial [setup_slack $pin]
        replace_cell $inst $master
        if {$trial > $best_slack} {
          set best [list $inst $master $bigger]
          set best_slack $trial
        }
      }
      if {![llength $best]} {
        error "cannot mend $pin: no size step gains setup, [format %.1f $now] ps of [format %.1f $goal]"
      }
      lassign $best inst master bigger
      replace_cell $inst $bigger
      lappend steps "[get_full_name $inst] $master to $bigger"
    }
    puts $report [format "%7.2f  %s: setup %.1f to %.1f ps at SS in the top, %s" $flat $pin $before \
      [setup_slack $pin] [join $steps ", "]]
  }

  remove_fillers
  detailed_placement
  check_placement
  global_route -end_incremental
  puts $report "$inserted hold buffers put in, [dict size $late] late ends mended"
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
