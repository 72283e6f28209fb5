source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set results $::env(RESULTS)

read_db $results/4_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set db [ord::get_db]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
proc inside {box x y} {
  expr {$x >= [lindex $box 0] && $x <= [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3]}
}

# group masters
set masters {}
foreach {kind cell} $spare_group {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "no master $cell for spare $kind"
  }
  dict set masters $kind $master
}
set tie_master [$db findMaster $spare_tie]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set tie_pin [$mterm getName]
  }
}

# keep-outs: macro halos, every placement blockage (pin channels, slice
# channels, spine bands) and the core edge, each widened by a clearance
set keep_outs {}
set halo [expr {round(($macro_halo + $spare_clearance) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set clearance [expr {round($spare_clearance * $dbu)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set edge [expr {round($spare_clearance * $dbu)}]
set usable [list [expr {[$core xMin] + $edge}] [expr {[$core yMin] + $edge}] \
  [expr {[$core xMax] - $edge}] [expr {[$core yMax] - $edge}]]
proc allowed {x0 y0 x1 y1} {
  if {![inside $::usable $x0 $y0] || ![inside $::usable $x1 $y1]} {
    return 0
  }
  foreach box $::keep_outs {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# scan flops for the enable net
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_flops [list $x $y [[$inst findITerm SE] getNet]]
  }
}
proc nearest_enable {x y} {
  set best {}
  set distance {}
  foreach item $::scan_flops {
    lassign $item fx fy net
    set d [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set best $net
    }
  }
  return $best
}

# regions
# Each region's groups stand at the medians of equal shares of the unit's
# cells, taken along the longer side of the unit, so that they follow the
# unit's own placement.
set report [open $results/reports/4_1_spares.rpt w]
set group_width [$tie_master getWidth]
foreach {kind cell} $spare_group {
  incr group_width [[dict get $masters $kind] getWidth]
}
set group_height [$tie_master getHeight]
set created 0
foreach {region patterns excludes groups clock} $spare_regions {
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set name [plain_name $inst]
    set member 0
    foreach pattern $patterns {
      set member [expr {$member || [string match $pattern $name]}]
    }
    foreach pattern $excludes {
      set member [expr {$member && ![string match $pattern $name]}]
    }
    if {$member} {
      lassign [$inst getLocation] x y
      lappend points [list $x $y]
    }
  }
  if {[llength $points] < $groups} {
    error "spare region $region: [llength $points] cells for $groups groups"
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set along [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set points [lsort -integer -index $along $points]
  set clock_net [[$block findBTerm $clock] getNet]
  if {$clock_net eq "NULL"} {
    error "spare region $region: no net on $clock"
  }

  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $points] / $groups}]
    set last [expr {($group + 1) * [llength $points] / $groups - 1}]
    set share [lrange $points $first $last]
    set anchor {}
    set sx [lsort -integer [lmap point $share {lindex $point 0}]]
    set sy [lsort -integer [lmap point $share {lindex $point 1}]]
    set middle [expr {[llength $share] / 2}]
    set candidates [concat [list [list [lindex $sx $middle] [lindex $sy $middle]]] $share]
    # a group that would cross a keep-out may also end at its cell
    foreach candidate $candidates {
      lassign $candidate cx cy
      foreach x [list $cx [expr {$cx - $group_width}]] {
        if {[allowed $x $cy [expr {$x + $group_width}] [expr {$cy + $group_height}]]} {
          set anchor [list $x $cy]
          break
        }
      }
      if {$anchor ne ""} {
        break
      }
    }
    if {$anchor eq ""} {
      error "spare region $region: group $group has no cell outside the keep-outs"
    }
    lassign $anchor ax ay

    # cells side by side on the anchor's row, then legalized
    set prefix "spare_${region}_$group"
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
    set tie_net [odb::dbNet_create $block "${prefix}_tie_low"]
    [$tie findITerm $tie_pin] connect $tie_net
    set placed [list $tie]
    foreach {kind cell} $spare_group {
      set inst [odb::dbInst_create $block [dict get $masters $kind] "${prefix}_$kind"]
      lappend placed $inst
      if {[string match SDFH* $cell]} {
        # The flop joins the clock tree and a chain like any other scan flop,
        # so only its data input is tied.
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect [nearest_enable $ax $ay]
        [$inst findITerm D] connect $tie_net
        set qn_net [odb::dbNet_create $block "${prefix}_${kind}_qn"]
        [$inst findITerm QN] connect $qn_net
        [$inst findITerm SI] connect $qn_net
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1

    set x $ax
    foreach inst $placed {
      $inst setLocation $x $ay
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
    incr created [llength $placed]
    puts $report [format "%-10s group %2d at %8.3f %8.3f um, %d cells" $region $group \
      [expr {double($ax) / $dbu}] [expr {double($ay) / $dbu}] [llength $placed]]
  }
}

global_connect
detailed_placement

# count against the level's cells
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
puts $report [format "spare cells %d of %d placed cells (%.2f%%)" $created $cells [expr {100.0 * $created / $cells}]]
close $report

write_db $results/4_1_spares.odb
write_def $results/4_1_spares.def
