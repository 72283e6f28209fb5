source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set results $::env(RESULTS)

read_db $results/4_1_spares.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains and their clocks
# A level whose settings name no clocks puts every flop on any of its chains.
if {![info exists scan_chain_ports]} {
  set scan_chain_ports {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_chain_ports $chain
  }
}
if {![info exists scan_chain_clocks]} {
  set scan_chain_clocks [lrepeat [llength $scan_chain_ports] {}]
}

# clock port of a flop, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver getFirstInput]
    }
    set net [$input getNet]
  }
  return {}
}

# scan flops by clock and location
set by_clock [expr {[join $scan_chain_clocks {}] ne {}}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set clock [expr {$by_clock ? [clock_source [$inst findITerm CLK]] : {}}]
    dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
dict for {clock members} $flops {
  if {[lsearch -exact $scan_chain_clocks $clock] < 0} {
    error "[llength $members] scan flops on [expr {$clock eq {} ? {no port} : $clock}] have no chain"
  }
}

# chain ports
set inputs {}
set outputs {}
foreach chain $scan_chain_ports {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] list {inputs outputs} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name"
    }
    lappend $list $bterm
  }
}

# bands of equal count on each clock, south to north
set column [expr {round($scan_column_width * $dbu)}]
set chains {}
foreach clock $scan_chain_clocks {
  set members [dict get $flops $clock]
  set count [llength $members]
  set bands [llength [lsearch -all -exact $scan_chain_clocks $clock]]
  set band_index [llength [lsearch -all -exact [lrange $scan_chain_clocks 0 [llength $chains]] $clock]]
  incr band_index -1
  if {$count < $bands} {
    error "$count scan flops for $bands chains"
  }
  set by_height [lsort -integer -index 2 [lsort -integer -index 1 $members]]
  set first [expr {$band_index * $count / $bands}]
  set last [expr {($band_index + 1) * $count / $bands - 1}]
  set band {}
  foreach item [lrange $by_height $first $last] {
    lassign $item inst x y
    set index [expr {$x / $column}]
    # odd columns run from north to south
    set key [expr {$index % 2 ? -$y : $y}]
    lappend band [list $inst $index $key $x]
  }
  set order {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $band]]] {
    lappend order [lindex $item 0]
  }

  # A chain that ends on the first stage of a synchronizer gives that stage a
  # path to scan_out, so the last other flop of the band moves to the end.
  if {[info exists synchronizer_first_stage]} {
    set end [llength $order]
    while {$end > 0 && [string match $synchronizer_first_stage [[lindex $order $end-1] getName]]} {
      incr end -1
    }
    if {$end > 0 && $end < [llength $order]} {
      set moved [lindex $order $end-1]
      set order [concat [lreplace $order $end-1 $end-1] [list $moved]]
    }
  }
  lappend chains $order
}

# The port buffers of scan_out are driven by a tie cell until now. The tie
# goes once the buffers take the chain ends.
proc port_driver {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set ties {}

# stitch
set map [open $results/$scan_map w]
puts $map "# chain position flop inverted"
foreach chain $scan_chain_ports input $inputs output $outputs order $chains {
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$input getName]]
    $input connect $previous
  }
  set position 0
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    puts $map "$chain $position [$inst getName] [expr {$position % 2}]"
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $qn connect $previous
    }
    incr position
  }

  set driver [port_driver $output]
  if {$driver eq "NULL"} {
    error "[$output getName] has no driver"
  }
  set buffer [$driver getInst]
  set buffer_input [$buffer getFirstInput]
  set tie_net [$buffer_input getNet]
  if {$tie_net ne "NULL"} {
    dict set ties [$tie_net getName] $tie_net
  }
  $buffer_input disconnect
  $buffer_input connect $previous
  puts $map "# chain $chain from [$input getName] to [$output getName]: $position flops, [$output getName] inverted [expr {$position % 2}]"
}
close $map

# remove the idle tie cells
dict for {name net} $ties {
  set loads 0
  set tie_cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tie_cells [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $tie_cells {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# chain lengths and wire
set report [open $results/reports/5_1_stitch.rpt w]
foreach chain $scan_chain_ports order $chains {
  set length 0.0
  set previous {}
  foreach inst $order {
    set box [$inst getBBox]
    if {$previous ne ""} {
      set length [expr {$length + abs([$box xMin] - [$previous xMin]) + abs([$box yMin] - [$previous yMin])}]
    }
    set previous $box
  }
  puts $report [format "chain %d: %d flops, %.0f um from flop to flop" $chain [llength $order] [expr {$length / $dbu}]]
}
close $report

write_db $results/5_1_stitch.odb
write_def $results/5_1_stitch.def
