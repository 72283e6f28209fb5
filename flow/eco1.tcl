source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
source flow/eco_wires.tcl
set source $::env(ECO_SOURCE_RESULTS)
set results $::env(RESULTS)
set report_file $results/reports/eco.rpt

read_db $source/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the change
# REVISION reads 0x101 at word 0x014. Its flag is set on a read of that word
# with the same synchronous reset as the other read flags, and is ORed into
# the read data bits that are set.
set revision_word 0x014
set revision_bits {0 8}
set literals {hresetn 1 hsel 1 htrans[1] 1 hready 1 hwrite 0}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend literals haddr\[[expr {$bit + 2}]\] [expr {($revision_word >> $bit) & 1}]
}
set region regfile

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# spare cells of the region, by kind
set spares {}
set spare_points {}
foreach inst [$block getInsts] {
  if {[regexp "^spare_${region}_\[0-9\]+_(\[a-z0-9\]+)\$" [$inst getName] -> kind] && $kind ne "tie"} {
    dict lappend spares $kind $inst
    lappend spare_points [centre [$inst getBBox]]
  }
}
if {[llength $spare_points] == 0} {
  error "no spare cells in region $region"
}
set region_centre [list \
  [expr {[tcl::mathop::+ {*}[lmap point $spare_points {lindex $point 0}]] / [llength $spare_points]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $spare_points {lindex $point 1}]] / [llength $spare_points]}]]

proc tie_net_of {inst} {
  regexp {^(spare_[a-z0-9]+_[0-9]+)_} [$inst getName] -> prefix
  return [$::block findNet ${prefix}_tie_low]
}

# A spare is free while its inputs, or the flop's D alone, are on its group's
# tie net.
proc free_spare {inst} {
  set tie [tie_net_of $inst]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set flop [string match SDFH* [[$inst getMaster] getName]]
    if {(($flop && $pin eq "D") || (!$flop && [$iterm isInputSignal])) && [$iterm getNet] ne $tie} {
      return 0
    }
  }
  return 1
}
set used {}
proc take_spare {kinds point} {
  set best {}
  foreach kind $kinds {
    foreach inst [expr {[dict exists $::spares $kind] ? [dict get $::spares $kind] : {}}] {
      if {[dict exists $::used [$inst getName]] || ![free_spare $inst]} {
        continue
      }
      set d [distance $point [centre [$inst getBBox]]]
      if {$best eq {} || $d < [lindex $best 1]} {
        set best [list $inst $d]
      }
    }
  }
  if {$best eq {}} {
    error "no free spare of kind $kinds in region $::region"
  }
  set inst [lindex $best 0]
  dict set ::used [$inst getName] {}
  return $inst
}

# edits, and every net that they touch with its wire before
set changed_nets {}
set cuts {}
set made {}
proc touch {net} {
  if {![dict exists $::changed_nets [$net getName]]} {
    dict set ::changed_nets [$net getName] [list [wire_length $net] [wire_layers $net]]
  }
}
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
    lappend ::cuts "[$inst getName]/$pin from [$old getName]"
  }
  touch $net
  $iterm connect $net
  lappend ::made "[$inst getName]/$pin to [$net getName]"
}
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# highest metal of a set of layers, a cut layer counting as the metal above it
proc highest_level {layers} {
  set highest 0
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set level [$layer getRoutingLevel]
    if {$level == 0} {
      set level [[$layer getUpperLayer] getRoutingLevel]
    }
    set highest [expr {max($highest, $level)}]
  }
  return $highest
}
set top_level [[[ord::get_db_tech] findLayer [lindex [split $::env(ECO_LAYERS) -] end]] getRoutingLevel]

# source nets
# Each literal is taken from the net behind the port's input buffer, or from
# any net behind that through buffers and inverters, whose reroute is least:
# its wire and its distance to the spares. A net whose wire reaches above
# the ECO's layers is taken only where no other carries the signal, because
# its reroute changes those layers too.
proc port_nets {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set found {}
  set queue [list [list [$bterm getNet] 1]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net polarity
    if {[llength [$net getBTerms]] == 0} {
      lappend found $item
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [string match spare_* [$inst getName]]} {
        continue
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$kind eq "INV" ? !$polarity : $polarity}]]
        }
      }
    }
  }
  return $found
}
proc nearest_pin {net point} {
  set best {}
  foreach iterm [$net getITerms] {
    set at [centre [$iterm getBBox]]
    if {$best eq {} || [distance $point $at] < [distance $point $best]} {
      set best $at
    }
  }
  return $best
}

set leaves {}
set sources {}
foreach {port value} $literals {
  set best {}
  foreach item [port_nets $port] {
    lassign $item net polarity
    set at [nearest_pin $net $region_centre]
    set score [list [expr {[highest_level [wire_layers $net]] > $top_level}] \
      [expr {[distance $at $region_centre] + [wire_length $net]}]]
    if {$best eq {} || [lindex $score 0] < [lindex $best 2 0] \
        || ([lindex $score 0] == [lindex $best 2 0] && [lindex $score 1] < [lindex $best 2 1])} {
      set best [list $net $polarity $score $at]
    }
  }
  if {$best eq {}} {
    error "no net carries $port behind its input buffer"
  }
  lassign $best net polarity score at
  # an item is high when its net is 1 exactly where the literal holds
  lappend leaves [list [$net getName] [expr {$polarity == $value}] {*}$at 0]
  lappend sources [list $port $value [$net getName] $polarity]
}

# read data bits and their output buffers
set read_bits {}
foreach bit $revision_bits {
  set bterm [$block findBTerm hrdata\[$bit\]]
  set buffer {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq {} || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "hrdata\[$bit\] has no output buffer"
  }
  lappend read_bits [list $bit $buffer [[$buffer findITerm A] getNet]]
}

# flag register, its inverter and the ORs
# SDFH stores D and drives only QN, so the flop holds the flag as the RTL
# does and an inverter on QN gives it back. The QN net and the chain stay.
set buffer_points [lmap item $read_bits {centre [[lindex $item 1] getBBox]}]
set flop [take_spare flop [lindex $buffer_points 0]]
set flop_qn [[$flop findITerm QN] getNet]
set ors {}
foreach item $read_bits {
  lappend ors [take_spare ao22 [centre [[lindex $item 1] getBBox]]]
}
set inverter [take_spare {inv1 inv3} [centre [$flop getBBox]]]

# decode
# A tree of two-input NAND and NOR gates, with an inverter where the
# polarities leave one. Each step joins two items of one polarity, the
# lowest in the tree and the nearest to it of the next lowest.
set gates {}
set items $leaves
set count 0
proc join_two {kind a b} {
  set inputs [list [lindex $a 0] [lindex $b 0]]
  set point [list [expr {([lindex $a 2] + [lindex $b 2]) / 2}] [expr {([lindex $a 3] + [lindex $b 3]) / 2}]]
  return [make_gate $kind $inputs [expr {$kind eq "nor"}] $point [expr {max([lindex $a 4], [lindex $b 4]) + 1}]]
}
proc make_gate {kind inputs high point level} {
  set kinds [dict get {nand {nand2 oai21} nor {nor2 aoi21} inv {inv1 inv3}} $kind]
  set inst [take_spare $kinds $point]
  set net "eco1_decode_$::count"
  incr ::count
  lappend ::gates [list $inst $kind $inputs $net]
  lassign [centre [$inst getBBox]] x y
  return [list $net $high $x $y $level]
}
proc lowest_pair {items} {
  set items [lsort -integer -index 4 $items]
  set first [lindex $items 0]
  set rest [lsort -integer -index 4 [lrange $items 1 end]]
  set partner {}
  foreach item [lsearch -all -inline -index 4 $rest [lindex $rest 0 4]] {
    set d [distance [lrange $first 2 3] [lrange $item 2 3]]
    if {$partner eq {} || $d < [lindex $partner 1]} {
      set partner [list $item $d]
    }
  }
  return [list $first [lindex $partner 0]]
}
proc without {items pair} {
  foreach item $pair {
    set items [lreplace $items [set index [lsearch -exact $items $item]] $index]
  }
  return $items
}
while {[llength $items] > 1 || ![lindex $items 0 1]} {
  set highs [lsearch -all -inline -index 1 $items 1]
  set lows [lsearch -all -inline -index 1 $items 0]
  if {[llength $items] == 1} {
    lassign [lindex $items 0] net high x y level
    set items [list [make_gate inv [list $net] 1 [list $x $y] [expr {$level + 1}]]]
  } elseif {[llength $lows] >= 2 && ([llength $highs] < 2 || [lindex [lsort -integer -index 4 $lows] 1 4] \
      <= [lindex [lsort -integer -index 4 $highs] 1 4])} {
    set pair [lowest_pair $lows]
    set items [linsert [without $items $pair] 0 [join_two nor {*}$pair]]
  } elseif {[llength $highs] >= 2} {
    set pair [lowest_pair $highs]
    set items [linsert [without $items $pair] 0 [join_two nand {*}$pair]]
  } else {
    set high [lindex $highs 0]
    lassign $high net - x y level
    set items [linsert [without $items [list $high]] 0 [make_gate inv [list $net] 0 [list $x $y] [expr {$level + 1}]]]
  }
}
set decode_net [lindex $items 0 0]
set decode_levels [lindex $items 0 4]

# connections
# An OAI21 serves as a NAND2 with A2 left on its tie, an AOI21 as a NOR2
# with A1 and A2 paired, and an AO22 as an OR2 with both pairs joined.
set pins {
  nand2 {A B}
  oai21 {A1 B}
  nor2 {A B}
  aoi21 {{A1 A2} B}
  inv1 {A}
  inv3 {A}
  ao22 {{A1 A2} {B1 B2}}
}
proc net_named {name} {
  set net [$::block findNet $name]
  return [expr {$net eq "NULL" ? [new_net $name] : $net}]
}
proc wire_gate {inst inputs output} {
  regexp {_([a-z0-9]+)$} [$inst getName] -> kind
  $inst setDoNotTouch 0
  foreach group [dict get $::pins $kind] input $inputs {
    foreach pin $group {
      attach $inst $pin [net_named $input]
    }
  }
  attach $inst Y [net_named $output]
}
foreach gate $gates {
  lassign $gate inst kind inputs output
  wire_gate $inst $inputs $output
}
attach $flop D [net_named $decode_net]
wire_gate $inverter [list [$flop_qn getName]] eco1_read_revision
foreach item $read_bits or $ors {
  lassign $item bit buffer data
  set output "eco1_hrdata_$bit"
  wire_gate $or [list [$data getName] eco1_read_revision] $output
  attach $buffer A [net_named $output]
}

# wires of the changed nets go, for the router to lay again
set wire_before 0
foreach net [$block getNets] {
  incr wire_before [wire_length $net]
}
set nets_file [open $results/eco_nets.txt w]
dict for {name data} $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $nets_file [list $name {*}[lsort [lindex $data 1]]]
}
close $nets_file

# report
set report [open $report_file w]
puts $report "eco1 on $source/6_final.odb, flag register and decode of word $revision_word, ORed into hrdata bits $revision_bits"
puts $report "\nliterals"
foreach source_item $sources {
  lassign $source_item port value net polarity
  puts $report [format "  %-10s %s  from %-22s %s" $port $value $net [expr {$polarity ? "as is" : "inverted"}]]
}
puts $report "\nspare cells used ([llength $gates] decode gates in $decode_levels levels, flop, inverter, [llength $ors] ORs)"
foreach gate $gates {
  lassign $gate inst kind inputs output
  puts $report [format "  %-24s %-22s %-4s %s -> %s" [$inst getName] [[$inst getMaster] getName] $kind [join $inputs ", "] $output]
}
puts $report [format "  %-24s %-22s %-4s %s -> %s" [$flop getName] [[$flop getMaster] getName] flop $decode_net [$flop_qn getName]]
puts $report [format "  %-24s %-22s %-4s %s -> %s" [$inverter getName] [[$inverter getMaster] getName] inv [$flop_qn getName] \
  eco1_read_revision]
foreach item $read_bits or $ors {
  lassign $item bit buffer data
  puts $report [format "  %-24s %-22s %-4s %s, eco1_read_revision -> eco1_hrdata_$bit into %s" [$or getName] \
    [[$or getMaster] getName] or [$data getName] [$buffer getName]]
}
puts $report "\nconnections cut ([llength $cuts])"
foreach line $cuts {
  puts $report "  $line"
}
puts $report "\nconnections made ([llength $made])"
foreach line $made {
  puts $report "  $line"
}
puts $report "\nchanged nets ([dict size $changed_nets]), wire before in um"
set changed_before 0
dict for {name data} $changed_nets {
  lassign $data length layers
  incr changed_before $length
  puts $report [format "  %-30s %9s  %s" $name [um $length] [lsort $layers]]
}
puts $report "\nwire of the changed nets before [um $changed_before] um"
puts $report "wire before [um $wire_before] um"
close $report

write_def $results/eco_netlist.def
