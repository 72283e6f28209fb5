source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set results $::env(RESULTS)

read_db $results/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# swap every plain flop for the scan flop of the same drive
# SDFH has only QN, as DFFHQN does, so the output keeps its polarity. SI is
# looped to the flop's own QN until the chains are stitched after placement.
set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master_name -> drive flavour]} {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    lappend kept "[$inst getName] $master_name"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_flop findITerm SI] connect [dict get $nets QN]
  }
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  dict incr swapped "$master_name -> [$scan_master getName]"
}
global_connect

set report [open $results/reports/3_scan.rpt w]
dict for {pair count} $swapped {
  puts $report [format "%-50s %6d" $pair $count]
}
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
puts $report "scan flops $scan_count, other flops [llength $kept]"
foreach line $kept {
  puts $report "not swapped: $line"
}
close $report
if {[llength $kept] > 0} {
  error "[llength $kept] flops have no scan equivalent, see reports/3_scan.rpt"
}

write_db $results/3_scan.odb
write_def $results/3_scan.def
