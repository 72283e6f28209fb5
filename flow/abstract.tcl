source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set results $::env(RESULTS)
set corner $::env(CORNER)
set source $::env(ABSTRACT_SOURCE)
set routed [expr {$source eq "6_final"}]

read_db $results/$source.odb
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
if {$level eq "kingfisher_bin"} {
  read_liberty $::env(SLICE_VIEWS)/bin_slice_$corner.lib
}

# The timing model takes the driving cell of every input into its arcs, so the
# views are written from a copy of the constraints without set_driving_cell.
set source [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set views_sdc $results/abstract_$corner.sdc
set copy [open $views_sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $copy
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $views_sdc

source $platform/setRC.tcl
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/abstract_$corner.spef
  read_spef $results/abstract_$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib

# The abstract closes every layer over the whole block, pins included, which
# left the top's global router no capacity in the gcells at the slice edge.
# So the closed area is the core, and in the margin outside it only the
# metal that the block draws there (pin connections, rail and strap ends).
# A pin's own connection in the margin on the pin's layer joins the pin, so
# that the level above reaches the pin with no obstruction beside it. Shapes
# on other layers stay obstructions, because the macro placer aligns a pin to
# the tracks by all of its shapes.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_rect [format {RECT\s+0\s+0\s+%s\s+%s\s*;} [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set core_rect [format "RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]

  # margin shapes, by layer for the obstruction and by pin for the ports
  set obstruction_shapes [dict create]
  set pin_shapes [dict create]
  set pin_layers [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pin_layers [$bterm getName] [[$box getTechLayer] getName]
      }
    }
  }
  # A connection that reaches the pin over another track of the pin's layer
  # stays an obstruction, because the macro placer aligns the whole pin to
  # one track.
  set pin_boxes [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pin_boxes [$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  proc on_pin_track {pin layer x0 y0 x1 y1} {
    global core pin_boxes
    set across_y [expr {$x0 < [$core xMin] || $x1 > [$core xMax]}]
    foreach box [dict get $pin_boxes $pin] {
      lassign $box pin_layer px0 py0 px1 py1
      if {$pin_layer ne [$layer getName]} {
        continue
      }
      if {$across_y && $y0 < $py1 && $py0 < $y1} {
        return 1
      }
      if {!$across_y && $x0 < $px1 && $px0 < $x1} {
        return 1
      }
    }
    return 0
  }
  proc add_margin_shape {pin layer x0 y0 x1 y1} {
    global core die obstruction_shapes pin_shapes pin_layers
    if {$x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]} {
      return
    }
    set x0 [expr {max($x0, [$die xMin])}]
    set y0 [expr {max($y0, [$die yMin])}]
    set x1 [expr {min($x1, [$die xMax])}]
    set y1 [expr {min($y1, [$die yMax])}]
    if {$pin eq "" || [$layer getName] ni [dict get $pin_layers $pin] || ![on_pin_track $pin $layer $x0 $y0 $x1 $y1]} {
      dict lappend obstruction_shapes [$layer getName] [list $x0 $y0 $x1 $y1]
      return
    }
    # a pin's metal is cut back to the core edge, where the obstruction starts
    if {$x0 < [$core xMin]} {
      set x1 [expr {min($x1, [$core xMin])}]
    } elseif {$x1 > [$core xMax]} {
      set x0 [expr {max($x0, [$core xMax])}]
    } elseif {$y0 < [$core yMin]} {
      set y1 [expr {min($y1, [$core yMin])}]
    } else {
      set y0 [expr {max($y0, [$core yMax])}]
    }
    dict lappend pin_shapes $pin [list [$layer getName] $x0 $y0 $x1 $y1]
  }
  proc add_via_shapes {pin via x0 y0} {
    set bbox [$via getBBox]
    set origin_x [expr {$x0 - [$bbox xMin]}]
    set origin_y [expr {$y0 - [$bbox yMin]}]
    foreach box [$via getBoxes] {
      add_margin_shape $pin [$box getTechLayer] [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
        [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          add_via_shapes "" $via [$box xMin] [$box yMin]
        } else {
          add_margin_shape "" [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set pin ""
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] == 1} {
      set pin [[lindex [$net getBTerms] 0] getName]
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        add_via_shapes $pin $via [$shape xMin] [$shape yMin]
      } else {
        add_margin_shape $pin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }

  set file [open $results/$level.lef]
  set text [read $file]
  close $file
  set closed [regsub -all $die_rect $text $core_rect text]
  if {$closed == 0} {
    error "no layer of the abstract is closed over the die"
  }

  # pin connections into the ports
  set pin_count 0
  dict for {pin rects} $pin_shapes {
    set start [string first "\n  PIN $pin\n" $text]
    if {$start < 0} {
      error "the abstract has no pin $pin"
    }
    set end [string first "\n    END\n  END $pin\n" $text $start]
    set lines {}
    foreach rect $rects {
      lassign $rect layer x0 y0 x1 y1
      lappend lines "      LAYER $layer ;"
      lappend lines [format "        RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
      incr pin_count
    }
    set text [string replace $text $end $end "\n[join $lines \n]\n"]
  }

  # The other margin shapes join each layer's obstruction. A layer that the
  # abstract did not close gets its own entry at the head of the OBS block.
  set obstruction_count 0
  dict for {layer rects} $obstruction_shapes {
    set lines {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
      incr obstruction_count
    }
    set block_text [join $lines \n]
    set pattern "(\n    LAYER $layer ;\n\[^\n\]*\n)"
    if {![regsub -- $pattern $text "\\1$block_text\n" text]} {
      if {![regsub -- {(\n  OBS\n)} $text "\\1    LAYER $layer ;\n$block_text\n" text]} {
        error "the abstract has no obstruction block"
      }
    }
  }
  puts "abstract: $pin_count margin shapes joined their pins, $obstruction_count obstructed"
  if {$pin_count == 0} {
    error "no pin connection found in the margin"
  }

  set file [open $results/$level.lef w]
  puts -nonewline $file $text
  close $file
}
