source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set results $::env(RESULTS)

read_db $results/1_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
set pin_options {}
if {$supply_pin_layers ne ""} {
  set pin_options [list -pins $supply_pin_layers]
}
define_pdn_grid -name core -voltage_domains CORE {*}$pin_options
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# straps centred on the slices
# A layer given per_slice takes that many strap pairs in each slice pitch,
# with one pair astride every slice's centre column, where the slices draw
# their current from their supply pins.
proc slice_centres {} {
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::slice_pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [lsort -integer -unique $centres]
}
set core_lx [[[ord::get_db_block] getCoreArea] xMin]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {layer strap} $straps {
  set width [dict get $strap width]
  set spacing [dict get $strap spacing]
  if {[dict exists $strap per_slice]} {
    set centres [slice_centres]
    set pitch_dbu [expr {([lindex $centres 1] - [lindex $centres 0]) / [dict get $strap per_slice]}]
    set pair_dbu [expr {round(($spacing / 2.0 + $width) * $dbu)}]
    set offset_dbu [expr {([lindex $centres 0] - $pair_dbu - $core_lx) % $pitch_dbu}]
    dict set strap pitch [expr {double($pitch_dbu) / $dbu}]
    dict set strap offset [expr {double($offset_dbu) / $dbu}]
    puts [format "%s straps at a pitch of %.3f and an offset of %.3f, a pair on each slice centre" $layer \
      [dict get $strap pitch] [dict get $strap offset]]
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
proc connect_layers {grid lower upper} {
  set options {}
  if {[dict exists $::cut_pitch $lower]} {
    set options [list -cut_pitch [dict get $::cut_pitch $lower]]
  }
  add_pdn_connect -grid $grid -layers [list $lower $upper] {*}$options
}
foreach {lower upper} $strap_connections {
  connect_layers core $lower $upper
}

# macro grids
# The register files take their supply on M4 from the M5 straps that cross
# them. The slices take theirs on M6 pins from the M7 straps of the top.
foreach {master lower upper} $macro_connections {
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo $macro_halo
  if {[info exists macro_straps]} {
    foreach {layer strap} $macro_straps {
      add_pdn_stripe -grid $master -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
    }
  }
  connect_layers $master $lower $upper
  if {[info exists macro_straps]} {
    connect_layers $master $upper [lindex $strap_connections end]
  }
}

pdngen

# bumps
# The top is fed at bump pads on its M9 straps. They stand on a staggered
# lattice with a step of a sixth of the slice pitch in x and of the distance
# between the rows in y, and a VDD bump on each slice centre, so both rails
# have bumps on every slice's centre column. The supply pins are the parts of
# each rail's M9 straps under its pads.
if {[info exists bump_pad]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slices {}
  foreach inst [$block getInsts] {
    if {[string match $slice_pattern [$inst getName]]} {
      lappend slices $inst
    }
  }
  set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  lassign [centre [lindex $slices 0]] origin_x origin_y
  set step_x [expr {([lindex [centre [lindex $slices 1]] 0] - $origin_x) / 6}]
  set step_y [expr {([lindex [centre [lindex $slices 4]] 1] - $origin_y) / 6}]
  set half [expr {$bump_pad / 2.0 * $dbu}]
  set die [$block getDieArea]
  set bump_layer_object [[ord::get_db_tech] findLayer $bump_layer]
  set report [open $results/reports/2_pdn_bumps.rpt w]
  puts $report [format "bump step %.3f x %.3f um, pad %.1f um, VDD at %.3f %.3f" \
    [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $bump_pad [expr {$origin_x / $dbu}] [expr {$origin_y / $dbu}]]
  foreach name {VDD VSS} parity {0 1} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $name]
      $bterm setSigType [$net getSigType]
      $bterm setIoType INOUT
    }
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $bump_layer_object} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set bumps 0
    set first_i [expr {-int(ceil(($origin_x - [$die xMin]) / $step_x))}]
    set last_i [expr {int(ceil(([$die xMax] - $origin_x) / $step_x))}]
    set first_j [expr {-int(ceil(($origin_y - [$die yMin]) / $step_y))}]
    set last_j [expr {int(ceil(([$die yMax] - $origin_y) / $step_y))}]
    for {set i $first_i} {$i <= $last_i} {incr i} {
      for {set j $first_j} {$j <= $last_j} {incr j} {
        if {(($i + $j) & 1) != $parity} {
          continue
        }
        set x [expr {$origin_x + $i * $step_x}]
        set y [expr {$origin_y + $j * $step_y}]
        set pad [list [expr {round($x - $half)}] [expr {round($y - $half)}] [expr {round($x + $half)}] [expr {round($y + $half)}]]
        lassign $pad pad_x0 pad_y0 pad_x1 pad_y1
        if {$pad_x0 < [$die xMin] || $pad_y0 < [$die yMin] || $pad_x1 > [$die xMax] || $pad_y1 > [$die yMax]} {
          continue
        }
        # a strap counts only where the pad covers its whole width
        set pieces 0
        foreach strap $straps {
          lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
          set x0 [expr {max($strap_x0, $pad_x0)}]
          set y0 [expr {max($strap_y0, $pad_y0)}]
          set x1 [expr {min($strap_x1, $pad_x1)}]
          set y1 [expr {min($strap_y1, $pad_y1)}]
          set whole_width [expr {$strap_x1 - $strap_x0 < $strap_y1 - $strap_y0 ?
            $x0 == $strap_x0 && $x1 == $strap_x1 : $y0 == $strap_y0 && $y1 == $strap_y1}]
          if {$x0 < $x1 && $y0 < $y1 && $whole_width} {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $bump_layer_object $x0 $y0 $x1 $y1
            $pin setPlacementStatus FIRM
            incr pieces
          }
        }
        if {$pieces == 0} {
          error "the $name bump at [expr {$x / $dbu}] [expr {$y / $dbu}] meets no $bump_layer strap"
        }
        puts $report [format "%s bump at %8.3f %8.3f on %d straps" $name [expr {$x / $dbu}] [expr {$y / $dbu}] $pieces]
        incr bumps
      }
    }
    puts $report "$name: $bumps bumps"
  }
  close $report
}

set report [open $results/reports/2_pdn.rpt w]
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set count 0
  foreach swire [$net getSWires] {
    incr count [llength [$swire getWires]]
  }
  puts $report "$name: $count shapes, [llength [$net getITerms]] cell pins, [llength [$net getBTerms]] block pins"
}
close $report

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
