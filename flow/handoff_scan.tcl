set level $::env(LEVEL)
set results $::env(RESULTS)
set out $::env(OUT)

read_db $results/6_final.odb
set block [ord::get_db_block]

# chains of a map as {chain {scan_in scan_out length inverted first last}}
proc read_map {path} {
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^# chain (\d+) from (\S+) to (\S+): (\d+) flops, \S+ inverted ([01])$} $line -> chain input output length \
        inverted]} {
      dict set chains $chain ports [list $input $output $length $inverted]
    } elseif {[regexp {^#} $line] || [string trim $line] eq ""} {
      continue
    } elseif {[regexp {^(\d+) (\d+) (\S+) [01]$} $line -> chain position name]} {
      dict set chains $chain flop $position $name
    } else {
      error "$path: unparsed line: $line"
    }
  }
  close $file
  if {[dict size $chains] == 0} {
    error "$path holds no chain"
  }
  set table {}
  dict for {chain content} $chains {
    if {![dict exists $content ports]} {
      error "$path: chain $chain has no closing line"
    }
    lassign [dict get $content ports] input output length inverted
    if {[dict size [dict get $content flop]] != $length} {
      error "$path: chain $chain lists [dict size [dict get $content flop]] flops, not $length"
    }
    foreach position [list 0 [expr {$length - 1}]] {
      if {![dict exists $content flop $position]} {
        error "$path: chain $chain has no flop at position $position"
      }
    }
    dict set table $chain [list $input $output $length $inverted [dict get $content flop 0] \
      [dict get $content flop [expr {$length - 1}]] [dict values [dict get $content flop]]]
  }
  return $table
}

# Walk from a pin to the port behind it through buffers, inverters and clock
# gates, counting the inverters.
proc port_behind {iterm} {
  set inverted 0
  for {set step 0} {$step < 100} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set drivers [lmap candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      set candidate
    }]
    if {[llength $drivers] != 1} {
      error "[$net getName] has [llength $drivers] drivers"
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV)} $master -> kind]} {
      set iterm [$inst findITerm A]
      set inverted [expr {$inverted ^ ($kind eq "INV")}]
    } else {
      error "[$net getName] is driven by [$inst getName] ($master), which is no buffer, inverter or clock gate"
    }
  }
  error "no port within 100 cells of [[$iterm getInst] getName]"
}

# walk from an output pin to the port in front of it through buffers and inverters
proc port_ahead {iterm} {
  set inverted 0
  for {set step 0} {$step < 100} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
    }
    set ports [lmap bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} continue
      $bterm getName
    }]
    if {[llength $ports] == 1} {
      return [list [lindex $ports 0] $inverted]
    }
    set loads [lmap candidate [$net getITerms] {
      if {![$candidate isInputSignal]} continue
      set candidate
    }]
    if {[llength $loads] != 1 || [llength $ports] > 1} {
      error "[$net getName] fans out to [llength $loads] pins and [llength $ports] ports"
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master -> kind]} {
      error "[$net getName] enters [$inst getName] ($master), which is no buffer or inverter"
    }
    set iterm [$inst findITerm Y]
    set inverted [expr {$inverted ^ ($kind eq "INV")}]
  }
  error "no port within 100 cells of [[$iterm getInst] getName]"
}

proc clock_of {names scope} {
  global block
  set clocks {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$scope$name is not in the database"
    }
    dict set clocks [lindex [port_behind [$inst findITerm CLK]] 0] 1
  }
  if {[dict size $clocks] != 1} {
    error "a chain of $scope holds flops on [join [dict keys $clocks] {, }]"
  }
  return [dict keys $clocks]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# the level's own chains, each flop traced to its clock port
set rows {}
dict for {chain entry} [read_map $::env(MAP)] {
  lassign $entry input output length inverted first last names
  lappend rows [list $chain [clock_of $names ""] $length $input $output $inverted [plain $first] [plain $last]]
}

# The chains of a hardened block run between the level's ports through the
# block's pins. The block's own table gives each chain's flops and clock pin.
foreach {master map table} $::env(BLOCK_CHAINS) {
  set block_chains [read_map $map]
  set block_clocks {}
  set file [open $table]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\d+)\s+(\S+)\s+\d+} $line -> chain clock]} {
      dict set block_clocks $chain $clock
    }
  }
  close $file
  set instances [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set inst
  }]
  if {[llength $instances] == 0} {
    error "$level places no $master"
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $instances] {
    set scope [$inst getName]/
    dict for {chain entry} $block_chains {
      lassign $entry input output length inverted first last
      if {![dict exists $block_clocks $chain]} {
        error "$table has no clock for chain $chain"
      }
      lassign [port_behind [$inst findITerm $input]] top_input inverted_in
      lassign [port_ahead [$inst findITerm $output]] top_output inverted_out
      if {![regexp {\[(\d+)\]$} $top_input -> top_chain]} {
        error "$scope$input comes from $top_input, which is no scan_in bit"
      }
      set clock [lindex [port_behind [$inst findITerm [dict get $block_clocks $chain]]] 0]
      lappend rows [list $top_chain $clock $length $top_input $top_output \
        [expr {$inverted ^ $inverted_in ^ $inverted_out}] $scope[plain $first] $scope[plain $last]]
    }
  }
}

# table in chain order
set rows [lsort -integer -index 0 $rows]
set chains [lmap row $rows {lindex $row 0}]
if {[llength [lsort -unique $chains]] != [llength $chains]} {
  error "two chains share a scan_in bit"
}
set widths {5 8 6 12 13 8 0 0}
foreach row $rows {
  foreach column {6 7} {
    lset widths $column [expr {max([lindex $widths $column], [string length [lindex $row $column]])}]
  }
}
set format [join [lmap width $widths {string cat %-$width s}] "  "]
set file [open $out w]
puts $file "# generated by flow/handoff_scan.tcl from $results/6_final.odb and $::env(MAP)"
puts $file [string trimright [format $format chain clock flops scan_in scan_out inverted "first flop" "last flop"]]
foreach row $rows {
  lset row 5 [expr {[lindex $row 5] ? "yes" : "no"}]
  puts $file [string trimright [format $format {*}$row]]
}
close $file
puts "scan table: [llength $rows] chains, [tcl::mathop::+ {*}[lmap row $rows {lindex $row 2}]] flops"
