source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
source flow/settings/hold_trim.tcl
set trim_hold_margin [dict get $trim_hold_margins $level]
source $::env(PNR_HOOKS)
set results $::env(RESULTS)
set report_file $results/reports/5_5_trim.rpt

# Hold buffers on late paths
# Hold repair pads at the corner and mode that it times, on estimated wires
# and with a margin, so a routed layout can keep padding that a late path
# needs more for its setup. A hold buffer comes out when a setup path through
# it ends under the target at SS, and every hold path through it keeps the
# margin without its delay at SS and FF, in func and in shift. None on a
# scan link comes out, because a link carries data only in shift, at 10 ns,
# so its setup in func is no reason to spend its small hold margin at FF.

read_db $results/5_4_route.odb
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
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_5_trim_in.spef
read_spef $results/5_5_trim_in.spef
set block [ord::get_db_block]

set report [open $report_file w]
puts $report "hold buffers on paths under [format %.1f $trim_setup_target] ps of setup slack at SS, margin [format %.1f $trim_hold_margin] ps"

proc hold_buffer {inst} {
  expr {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

# a buffer whose output reaches a scan input or a scan output port, through
# buffers and inverters
proc on_scan_link {inst} {
  set todo [list [[$inst findITerm Y] getNet]]
  set seen {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
      }
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend todo [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

# delay of a buffer on the worst hold path through it, and that path's slack
proc hold_through {inst corner} {
  set path [lindex [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min -scenes $corner] 0]
  if {$path eq ""} {
    return {}
  }
  set in_arrival {}
  set out_arrival {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$name eq "[$inst getName]/A"} {
      set in_arrival [get_property $point arrival]
    } elseif {$name eq "[$inst getName]/Y"} {
      set out_arrival [get_property $point arrival]
    }
  }
  if {$in_arrival eq "" || $out_arrival eq ""} {
    return {}
  }
  list [get_property $path slack] [expr {$out_arrival - $in_arrival}]
}

# shift mode's hold slack at each hold buffer, against func's, before any change
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[hold_buffer $inst]} {
    lappend hold_buffers $inst
  }
}
read_sdc $::env(SHIFT_SDC)
set shift_slack {}
foreach inst $hold_buffers {
  dict set shift_slack [$inst getName] [get_property [get_pins [$inst getName]/Y] slack_min]
}
read_sdc $::env(SDC)
set shift_extra {}
foreach inst $hold_buffers {
  set func [get_property [get_pins [$inst getName]/Y] slack_min]
  dict set shift_extra [$inst getName] [expr {[dict get $shift_slack [$inst getName]] - $func}]
}

# late ends, worst first
set ends {}
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $trim_setup_target] {
  lappend ends [get_property $path endpoint]
}
puts $report "[llength $hold_buffers] hold buffers, [llength $ends] ends under the target"

global_route -start_incremental
set removed {}
set rejected {}
set changed_drivers {}
foreach end $ends {
  while {1} {
    set path [lindex [find_timing_paths -to $end -path_delay max -scenes ss] 0]
    set slack [get_property $path slack]
    if {$slack >= $trim_setup_target} {
      break
    }
    set taken {}
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      set slash [string last / $pin_name]
      if {$slash < 0} {
        continue
      }
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || ![hold_buffer $inst] || [dict exists $rejected [$inst getName]]} {
        continue
      }
      set name [$inst getName]
      if {[on_scan_link $inst]} {
        dict set rejected $name "on a scan link"
        continue
      }
      set worst {}
      foreach corner {ss ff} {
        set through [hold_through $inst $corner]
        if {$through eq ""} {
          continue
        }
        lassign $through hold delay
        set left [expr {$hold - $delay}]
        if {$worst eq "" || $left < $worst} {
          set worst $left
        }
        if {$corner eq "ff"} {
          set shift_left [expr {$hold + [dict get $shift_extra $name] - $delay}]
          if {$shift_left < $worst} {
            set worst $shift_left
          }
        }
      }
      if {$worst eq "" || $worst < $trim_hold_margin} {
        dict set rejected $name "hold [expr {$worst eq "" ? "not timed" : [format %.1f $worst]}] ps without it"
        continue
      }
      set taken [list $inst $worst]
      break
    }
    if {$taken eq ""} {
      puts $report "[format %7.1f $slack]  [get_full_name $end]: no hold buffer left to take"
      break
    }
    lassign $taken inst worst
    set name [$inst getName]
    set input_net [[$inst findITerm A] getNet]
    set input_driver {}
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input_driver [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$input_net getBTerms] {
      set input_driver [list bterm [$bterm getName]]
    }
    remove_buffers [list $name]
    lappend removed $name
    lappend changed_drivers $input_driver
    puts $report "[format %7.1f $slack]  [get_full_name $end]: took $name, hold [format %.1f $worst] ps without it"
  }
}

# new wires for the nets that took over a removed buffer's loads
foreach driver [lsort -unique $changed_drivers] {
  if {[lindex $driver 0] eq "iterm"} {
    set net [[[$block findInst [lindex $driver 1]] findITerm [lindex $driver 2]] getNet]
  } else {
    set net [[$block findBTerm [lindex $driver 1]] getNet]
  }
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts $report "[llength $removed] hold buffers taken out"
dict for {name why} $rejected {
  puts $report "kept $name: $why"
}
close $report

if {[llength $removed]} {
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/reports/5_5_trim_drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement
}

write_db $results/5_5_trim.odb
write_def $results/5_5_trim.def
