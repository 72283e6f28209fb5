source flow/settings/platform.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set side $::env(SIDE)
set work $::env(WORK)
set flat_table $work/flat_$corner.txt

foreach lib [liberty_files $corner] {
  read_liberty $lib
}

if {$side eq "flat"} {
  # routed netlists of every level, each block instance with its own parasitics
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design $level
  read_spef $::env(SPEF)
  foreach {block spef} $::env(BLOCK_SPEFS) {
    set instances [get_cells -filter "ref_name == $block" *]
    if {[llength $instances] == 0} {
      error "$level holds no $block"
    }
    foreach instance $instances {
      read_spef -path [get_full_name $instance] $spef
    }
    puts "FIGURE ${block}_instances [llength $instances]"
  }
} elseif {$side eq "view"} {
  # The view is timed in a design of its own under the same constraints,
  # because its clock-to-output arcs are written without the on-chip derates,
  # which the timer applies to them as to any cell.
  read_liberty $::env(VIEW)
  set netlist [open [lindex $::env(NETLISTS) end]]
  set header ""
  while {[gets $netlist line] >= 0 && ![regexp {^\s*(wire|endmodule)\M} $line]} {
    append header $line\n
  }
  close $netlist
  if {![regexp "module\\s+$level\\s*\\((\[^)\]*)\\)\\s*;(.*)" $header -> port_list declarations]} {
    error "no module $level at the head of [lindex $::env(NETLISTS) end]"
  }
  set ports [lmap port [split $port_list ,] {string trim $port}]
  set wrapper $work/${level}_view.v
  set file [open $wrapper w]
  puts $file "module ${level}_view ([join $ports {, }]);"
  puts $file [string trim $declarations]
  puts $file "  $level u_view ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${level}_view
} else {
  error "SIDE is flat or view, not $side"
}

# The views were written from the functional constraints without the input
# drivers. Read the same here, but before the tree, so that no port delay
# takes a reference pin, which could not be replaced below.
set source [open $::env(SDC)]
set sdc_text [string map [list "\\\n" " "] [read $source]]
close $source
set copy $work/${side}_$corner.sdc
set sdc [open $copy w]
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc $line
  }
}
close $sdc
set ::clock_tree_built 0
read_sdc $copy
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# Each port is timed from or to its clock edge with no budget and no
# uncertainty, so that the slack gives the arc itself: setup is the period less the setup slack, hold
# the negated hold slack, and clock to output the period less the setup slack
# (late) and the hold slack (early).
set rows {}
foreach {port clock} $::env(ARCS) {
  set period [get_property [get_clocks $clock] period]
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
    set arcs {setup max hold min}
  } elseif {$direction eq "output"} {
    set_output_delay 0 -clock $clock [get_ports $port]
    set arcs {late max early min}
  } else {
    error "$port is neither an input nor an output"
  }
  foreach {arc delay} $arcs {
    foreach edge {rise fall} {
      set slack [get_property [get_ports $port] slack_${delay}_$edge]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "$port has no $delay $edge path to $clock"
      }
      switch $arc {
        setup - late { set value [expr {$period - $slack}] }
        hold { set value [expr {-$slack}] }
        early { set value $slack }
      }
      lappend rows [list $port $clock $arc $edge $value]
    }
  }
}

if {$side eq "flat"} {
  set file [open $flat_table w]
  puts $file [join $rows \n]
  close $file
  puts "flat timing of [llength $rows] arcs at $corner in $flat_table"
  exit 0
}

# the view against flat timing
set file [open $flat_table]
set flat_rows [split [string trim [read $file]] \n]
close $file
if {[llength $flat_rows] != [llength $rows]} {
  error "$flat_table holds [llength $flat_rows] arcs, the view [llength $rows]"
}
set tolerance $::env(TOLERANCE_PS)
puts [format "%-14s %-9s %-6s %-5s %9s %9s %9s" port clock arc edge view flat difference]
set worst 0.0
set misses {}
foreach row $rows flat_row $flat_rows {
  if {[lrange $row 0 3] ne [lrange $flat_row 0 3]} {
    error "$flat_table holds [lrange $flat_row 0 3] where the view has [lrange $row 0 3]"
  }
  lassign $row port clock arc edge value
  set flat [lindex $flat_row 4]
  set difference [expr {$value - $flat}]
  set worst [expr {max($worst, abs($difference))}]
  set line [format "%-14s %-9s %-6s %-5s %9.1f %9.1f %9.1f" $port $clock $arc $edge $value $flat $difference]
  puts $line
  if {abs($difference) > $tolerance} {
    lappend misses $line
  }
}
puts [format "FIGURE arc_difference_%s_ps %.1f" $corner $worst]
if {[llength $misses]} {
  puts "over $tolerance ps:\n[join $misses \n]"
  puts "ARCS FAIL: [llength $misses] of [llength $rows] arcs of $::env(VIEW) differ from flat timing by more than $tolerance ps"
  exit 1
}
puts "ARCS PASS: [llength $rows] arcs of $::env(VIEW) within $tolerance ps of flat timing"
