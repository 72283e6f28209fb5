source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
source flow/eco_wires.tcl
set results $::env(RESULTS)
set report_file $results/reports/eco.rpt
set layers $::env(ECO_LAYERS)
lassign [split $layers -] bottom_layer top_layer

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
if {$level eq "kingfisher_bin"} {
  read_lef $::env(SLICE_VIEWS)/bin_slice.lef
}
read_def $results/eco_netlist.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# changed nets and the layers of their old wires
set changed {}
set file [open $results/eco_nets.txt]
foreach line [split [string trim [read $file]] \n] {
  dict set changed [lindex $line 0] [lrange $line 1 end]
}
close $file

# held nets
# Every other net becomes special, its wire turned into special boxes of the
# same shapes, because the router moves neighbouring wires and clock trunks
# of any regular net that it reads, even one marked fixed.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}

# changed nets only, on the ECO's layers
set_routing_layers -signal $layers
set_global_routing_layer_adjustment $layers $global_route_adjustment
global_route -congestion_report_file $results/reports/eco_congestion.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/reports/eco_route_drc.rpt -verbose 1

# report
# A layer is changed where the old wires of a changed net lay or where its
# new ones lie. Every other layer is held as the source has it.
set report [open $report_file a]
puts $report "\nrouting on $layers, [dict size $changed] changed nets, $held held as special wiring, wire after in um"
set old_layers {}
set new_layers {}
set wire_after 0
dict for {name layers_before} $changed {
  set net [$block findNet $name]
  set net_layers [wire_layers $net]
  foreach layer $layers_before {
    dict set old_layers $layer {}
  }
  foreach layer $net_layers {
    dict set new_layers $layer {}
  }
  incr wire_after [wire_length $net]
  puts $report [format "  %-30s %9.3f  %s" $name [expr {double([wire_length $net]) / $dbu}] [lsort $net_layers]]
}
set unchanged {}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] in {ROUTING CUT} && ![dict exists $old_layers $name] && ![dict exists $new_layers $name]} {
    lappend unchanged $name
  }
}
puts $report [format "\nwire of the changed nets after %.3f um" [expr {double($wire_after) / $dbu}]]
puts $report "layers of their old wires: [lsort [dict keys $old_layers]]"
puts $report "layers of their new wires: [lsort [dict keys $new_layers]]"
puts $report "layers unchanged: $unchanged"
close $report

write_def $results/eco_route.def
