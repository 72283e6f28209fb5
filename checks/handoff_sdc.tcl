set side $::env(SIDE)
set work $::env(WORK)

if {$side eq "compare"} {
  set tolerance $::env(TOLERANCE_PS)
  set corners $::env(CORNERS)

  proc read_table {path} {
    if {![file exists $path]} {
      error "no table $path, see the log beside it"
    }
    set table {}
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {[llength $line] != 4 || [lindex $line 1] ni {input output}} {
        error "$path: unparsed line: $line"
      }
      dict set table [lindex $line 0] [lrange $line 1 end]
    }
    close $file
    if {[dict size $table] == 0} {
      error "$path holds no port"
    }
    return $table
  }

  set tables {}
  foreach corner $corners {
    foreach side {handoff signoff} {
      if {[catch {read_table $work/${side}_$corner.txt} table]} {
        puts "SDC FAIL: $table"
        exit 1
      }
      dict set tables $corner $side $table
    }
  }

  puts [format "%-6s %-7s %-6s %6s %12s %12s %11s" corner ports check paths handoff project difference]
  set worst 0.0
  set misses {}
  foreach corner $corners {
    set handoff [dict get $tables $corner handoff]
    set project [dict get $tables $corner signoff]
    if {[lsort [dict keys $handoff]] ne [lsort [dict keys $project]]} {
      error "the two sessions at $corner time different ports"
    }

    # worst slack of each direction and check, and the largest difference of a port
    set summary {}
    dict for {port row} $handoff {
      lassign $row direction setup hold
      foreach check {setup hold} ours [list $setup $hold] theirs [lrange [dict get $project $port] 1 2] {
        set key [list $direction $check]
        if {$ours eq "none" && $theirs eq "none"} {
          continue
        }
        if {$ours eq "none" || $theirs eq "none"} {
          lappend misses "$corner $check $port: hand-off $ours, project $theirs"
          continue
        }
        set difference [expr {$ours - $theirs}]
        set worst [expr {max($worst, abs($difference))}]
        if {abs($difference) > $tolerance} {
          lappend misses [format "%s %s %s: hand-off %.2f ps, project %.2f ps, %+.2f ps" $corner $check $port $ours \
            $theirs $difference]
        }
        if {![dict exists $summary $key]} {
          dict set summary $key [list 0 $ours $theirs 0.0]
        }
        lassign [dict get $summary $key] paths least_ours least_theirs largest
        dict set summary $key [list [incr paths] [expr {min($least_ours, $ours)}] [expr {min($least_theirs, $theirs)}] \
          [expr {abs($difference) > abs($largest) ? $difference : $largest}]]
      }
    }
    foreach check {setup hold} {
      foreach direction {input output} {
        if {![dict exists $summary [list $direction $check]]} {
          error "no $direction port has a $check path at $corner"
        }
        lassign [dict get $summary [list $direction $check]] paths least_ours least_theirs largest
        puts [format "%-6s %-7s %-6s %6d %12.2f %12.2f %11.2f" $corner ${direction}s $check $paths $least_ours \
          $least_theirs $largest]
      }
    }
  }

  puts [format "FIGURE sdc_difference_ps %.2f" $worst]
  if {[llength $misses]} {
    puts "over $tolerance ps:\n[join [lrange $misses 0 19] \n]"
    puts "SDC FAIL: [llength $misses] port slacks of $::env(SDC) differ from the project's constraints by more than\
      $tolerance ps"
    exit 1
  }
  puts "SDC PASS: every port slack of $::env(SDC) within $tolerance ps of the project's constraints at [join $corners {, }]"
  exit 0
}

source flow/settings/platform.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)

# routed netlist with the kit's views and the blocks' views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
foreach view $::env(BLOCK_VIEWS) {
  read_liberty [string map [list % $corner] $view]
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

if {$side eq "handoff"} {
  # A plain session: the file may name nothing outside the hand-off, and no
  # variable of the flow or the environment is set.
  set sdc [string map [list % $corner] $::env(SDC)]
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach word {/opt/signoff ::env ::clock_tree_built} {
    if {[string first $word $text] >= 0} {
      error "$sdc names $word"
    }
  }
  if {[regexp -line {^\s*source\M} $text]} {
    error "$sdc sources another file"
  }
  unset -nocomplain ::env(CORE_PERIOD)
  read_sdc $sdc
  if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
    error "the sign-off's procedures were loaded with $sdc"
  }
} elseif {$side eq "signoff"} {
  # the project's constraints as the sign-off reads them, one corner a session
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_SDC)
} else {
  error "SIDE is handoff, signoff or compare, not $side"
}

# Worst setup and hold slack of the paths from each input and to each output,
# none where no path is timed. The slack of a port's own vertex is not used,
# because it reads a false value on an input that reaches no endpoint.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set rows {}
set timed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  set end [expr {$direction eq "input" ? "-from" : "-to"}]
  set row [list $name $direction]
  foreach delay {max min} {
    set slack none
    foreach path [find_timing_paths $end $port -path_delay $delay -group_path_count 1] {
      set value [get_property $path slack]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
      }
    }
    if {$slack ne "none"} {
      set slack [format %.3f $slack]
      incr timed
    }
    lappend row $slack
  }
  lappend rows $row
}
set table $work/${side}_$corner.txt
set file [open $table w]
puts $file [join $rows \n]
close $file
puts "$timed port slacks of [llength $rows] ports at $corner in $table"
