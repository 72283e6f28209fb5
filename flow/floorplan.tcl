source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set results $::env(RESULTS)
set report [open $results/reports/1_floorplan.rpt w]

# libraries and netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
if {$level eq "kingfisher_bin"} {
  read_lef $::env(SLICE_VIEWS)/bin_slice.lef
}
foreach lib [liberty_files ss] {
  read_liberty $lib
}
if {$level eq "kingfisher_bin"} {
  read_liberty $::env(SLICE_VIEWS)/bin_slice_ss.lib
}
read_verilog $::env(NETLIST)
link_design $level

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# block instances, sorted by name
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
proc blocks_matching {pattern} {
  set found {}
  foreach inst $::blocks {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# outline of the top, from the slice's own outline
if {$level eq "kingfisher_bin"} {
  set slices [blocks_matching $slice_pattern]
  if {[llength $slices] != 8} {
    error "expected 8 slices matching $slice_pattern, found [llength $slices]"
  }
  set slice_master [[lindex $slices 0] getMaster]
  set slice_width [um [$slice_master getWidth]]
  set slice_height [um [$slice_master getHeight]]
  set core_width [expr {$west_column + 4 * $slice_width + 3 * $slice_channel + $east_column}]
  set core_height [expr {2 * $slice_height + $spine}]
  set core_sites [expr {int(ceil($core_width / $site_width - 1e-6))}]
  set core_rows [expr {int(ceil($core_height / $row_height - 1e-6))}]
}

# die and rows
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um, %d rows of %d sites" \
  $die_width $die_height $core_width $core_height $core_rows $core_sites]

# tracks
foreach {layer x_offset x_pitch y_offset y_pitch} $tracks {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach offset $m2_track_offsets {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch $row_height
}

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

# slice macros
# Each pair stands back to back at a quarter of the width, so that every pin
# side faces its own channel and the logic beyond it.
if {$level eq "bin_slice"} {
  set payload [blocks_matching $payload_pattern]
  set fifo [blocks_matching $fifo_pattern]
  if {[llength $payload] != 2 || [llength $fifo] != 2 || [llength $blocks] != 4} {
    error "expected two payload and two release FIFO macros, found [llength $payload] and [llength $fifo] of [llength $blocks]"
  }
  set macro_width [um [[[lindex $blocks 0] getMaster] getWidth]]
  set macro_height [um [[[lindex $blocks 0] getMaster] getHeight]]

  # The macro pins land on M4 tracks only from a multiple of the M4 pitch.
  set pin_pitch [um [[[ord::get_db_tech] findLayer M4] getPitchY]]
  set macro_y [expr {ceil($core_ly / $pin_pitch - 1e-6) * $pin_pitch}]
  # The register file pins are 24 nm squares at the macro edge. A pair centre
  # on a site and 12 nm past an M5 track puts a track through the pins of both
  # macros, so that each pin takes its via in place. Off that, the via beside
  # the macro edge broke end-of-line spacing to the macro's own supply pins.
  set m5 [[ord::get_db_tech] findLayer M5]
  set m5_pitch [um [$m5 getPitchX]]
  set m5_offset [lindex $tracks [expr {[lsearch $tracks M5] + 1}]]
  proc pair_centre {centre} {
    global site_width m5_pitch m5_offset
    set best {}
    set nearest [expr {round($centre / $site_width)}]
    for {set n [expr {$nearest - 8}]} {$n <= $nearest + 8} {incr n} {
      set candidate [expr {$n * $site_width}]
      set phase [expr {fmod($candidate - $m5_offset - $m5_pitch / 4, $m5_pitch)}]
      if {abs($phase) < 1e-6 || abs($phase - $m5_pitch) < 1e-6} {
        if {$best eq "" || abs($candidate - $centre) < abs($best - $centre)} {
          set best $candidate
        }
      }
    }
    if {$best eq ""} {
      error "no site near $centre lies 12 nm past an M5 track"
    }
    return $best
  }
  set channels {}
  foreach pair [list $payload $fifo] centre [list [expr {$core_lx + $core_width / 4}] [expr {$core_lx + 3 * $core_width / 4}]] {
    lassign $pair west east
    set centre [pair_centre $centre]
    place_macro -macro_name [$west getName] -location [list [expr {$centre - $macro_width}] $macro_y] -orientation R0 -exact
    place_macro -macro_name [$east getName] -location [list $centre $macro_y] -orientation MY -exact
    foreach inst [list $west $east] {
      $inst setPlacementStatus FIRM
    }
    lappend channels [list [expr {$centre - $macro_width - $pin_channel}] [expr {$centre - $macro_width}]]
    lappend channels [list [expr {$centre + $macro_width}] [expr {$centre + $macro_width + $pin_channel}]]
  }
  foreach inst $blocks {
    set box [$inst getBBox]
    puts $report [format "macro %-40s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
  }

  # pin channels
  # They take few cells, so that the macro pins stay reachable.
  foreach channel $channels {
    lassign $channel x0 x1
    create_blockage -region [list $x0 $core_ly $x1 [expr {$macro_y + $macro_height + $macro_halo}]] -max_density $pin_channel_density
    puts $report [format "pin channel %8.3f to %8.3f, at most %d%% cells" $x0 $x1 $pin_channel_density]
  }
}

# slices of the top
# The north row is mirrored about the x axis, so that every slice has its
# pins on the spine side. place_macro rounds a position up onto the tracks,
# so each slice is asked for one pitch lower and left, to keep the channels
# within their width and the north row inside the core.
if {$level eq "kingfisher_bin"} {
  set pin_pitch [um [[[ord::get_db_tech] findLayer M4] getPitchY]]
  set pin_pitch_x [um [[[ord::get_db_tech] findLayer M5] getPitchX]]
  set rows {}
  foreach inst $slices {
    if {![regexp {([0-9]+)$} [$inst getName] -> index]} {
      error "slice [$inst getName] has no index"
    }
    set column [expr {$index % 4}]
    if {![info exists column_x($column)]} {
      if {$column == 0} {
        set x [expr {$core_lx + $west_column - $pin_pitch_x}]
      } else {
        set x [expr {$column_x([expr {$column - 1}]) + $slice_width + $slice_channel - $pin_pitch_x}]
      }
    } else {
      set x $column_x($column)
    }
    if {$index < 4} {
      place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation R0
      dict lappend rows south $inst
    } else {
      set y [expr {$core_uy - $slice_height - $pin_pitch}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX
      dict lappend rows north $inst
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set column_x($column) [um [$box xMin]]
    puts $report [format "slice %-10s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
    if {[$box yMin] < [ord::microns_to_dbu $core_ly] || [$box yMax] > [ord::microns_to_dbu $core_uy]} {
      error "slice [$inst getName] lies outside the core"
    }
  }

  # plain channels carry wires only
  dict for {row members} $rows {
    set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
    foreach west [lrange $members 0 end-1] east [lrange $members 1 end] {
      set west_box [$west getBBox]
      set east_box [$east getBBox]
      set x0 [um [$west_box xMax]]
      set x1 [um [$east_box xMin]]
      create_blockage -region [list $x0 [um [$west_box yMin]] $x1 [um [$west_box yMax]]]
      puts $report [format "channel %-5s %8.3f to %8.3f, %.3f um" $row $x0 $x1 [expr {$x1 - $x0}]]
    }
  }
  set south_box [[lindex [dict get $rows south] 0] getBBox]
  set north_box [[lindex [dict get $rows north] 0] getBBox]
  puts $report [format "spine %8.3f to %8.3f, %.3f um" [um [$south_box yMax]] [um [$north_box yMin]] \
    [um [expr {[$north_box yMin] - [$south_box yMax]}]]]

  # register file in the west column, under the AHB pins
  # With a gap set, the region starts that far north of the west pins of the
  # north-west slice, where the broadcast turns into them.
  set region_ly [$north_box yMin]
  if {$register_file_gap ne ""} {
    set north_west [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
      [dict get $rows north]] 0]
    set pin_band_top [$north_box yMin]
    foreach iterm [$north_west getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      if {[$pin_box xMin] - [[$north_west getBBox] xMin] < [ord::microns_to_dbu $pin_pitch_x]} {
        set pin_band_top [expr {max($pin_band_top, [$pin_box yMax])}]
      }
    }
    set region_ly [expr {$pin_band_top + [ord::microns_to_dbu $register_file_gap]}]
  }
  set region [odb::dbRegion_create $block register_file]
  odb::dbBox_create $region [ord::microns_to_dbu $core_lx] $region_ly \
    [expr {[$north_box xMin] - [ord::microns_to_dbu $macro_halo]}] [ord::microns_to_dbu $core_uy]
  puts $report [format "register file region from %.3f" [um $region_ly]]
  $region setRegionType INCLUSIVE

  # members by name
  set members [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set member 0
    foreach pattern $register_file_pattern {
      set member [expr {$member || [string match $pattern $name]}]
    }
    foreach pattern $register_file_exclude {
      set member [expr {$member && ![string match $pattern $name]}]
    }
    if {$member} {
      dict set members $name $inst
    }
  }
  set named [dict size $members]

  # Synthesis names only the registers, so the gates that feed nothing but
  # members join them, round by round, to keep their logic in the region.
  set added 1
  while {$register_file_cone && $added} {
    set added 0
    foreach inst [$block getInsts] {
      if {[dict exists $members [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set outputs 0
      set only_members 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        incr outputs
        if {[llength [$net getBTerms]] > 0} {
          set only_members 0
        }
        foreach load [$net getITerms] {
          if {![$load isOutputSignal] && ![dict exists $members [[$load getInst] getName]]} {
            set only_members 0
          }
        }
      }
      if {$outputs > 0 && $only_members} {
        dict set members [$inst getName] $inst
        set added 1
      }
    }
  }
  dict for {name inst} $members {
    $region addInst $inst
  }
  puts $report "register file region: $named cells of $register_file_pattern and [expr {[dict size $members] - $named}] that feed only them"
}

# taps
# Row pieces too short for a tap are dropped, so the channels between slices
# keep no rows.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# pins
# A later revision takes the base's pins from the base's floorplan as they
# are, since the pin placer's choice follows the netlist.
set pin_source [expr {[info exists ::env(PIN_SOURCE)] ? $::env(PIN_SOURCE) : ""}]
if {$pin_source ne ""} {
  set channel [open $pin_source]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> source_units]} {
    error "$pin_source has no units"
  }
  set scale [expr {double([$block getDbUnitsPerMicron]) / $source_units}]
  set copied 0
  set pattern {\n\s*- (\S+) \+ NET [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline $pattern $text] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $pin_source is no port of $level"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {round(($x + $x0) * $scale)}] \
      [expr {round(($y + $y0) * $scale)}] [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
      error "port [$bterm getName] has no pin in $pin_source"
    }
  }
  puts $report "pins: $copied copied from $pin_source"
} else {
  if {$level eq "bin_slice"} {
    set band [list [expr {$core_uy - $pin_band}] [expr {$core_uy - 1.0}]]
    set_io_pin_constraint -pin_names [port_names $west_ports] -region left:[join $band -]
    set_io_pin_constraint -pin_names [port_names $east_ports] -region right:[join $band -]
    set middle [expr {$die_width / 2}]
    set_io_pin_constraint -pin_names [port_names $north_ports] \
      -region top:[expr {$middle - $north_pin_span / 2}]-[expr {$middle + $north_pin_span / 2}]
  }
  if {$level eq "kingfisher_bin"} {
    set spine_middle [expr {$core_ly + $slice_height + $spine / 2}]
    set_io_pin_constraint -pin_names [port_names $west_ports] \
      -region left:[expr {$spine_middle - $west_pin_span / 2}]-[expr {$spine_middle + $west_pin_span / 2}]
    set_io_pin_constraint -pin_names [port_names $north_ports] \
      -region top:[expr {$core_lx}]-[expr {$core_lx + $west_column}]

    # raster ports in port order from south to north
    set band [expr {($core_uy - $core_ly) / 8}]
    for {set port 0} {$port < 8} {incr port} {
      set y0 [expr {$core_ly + $port * $band + 0.5}]
      set_io_pin_constraint -pin_names [port_names "rast${port}_*"] -region right:$y0-[expr {$y0 + $band - 1.0}]
    }

    # south pins, in the gaps between slice columns only
    set gaps {}
    for {set column 0} {$column < 4} {incr column} {
      set x0 [expr {$column == 0 ? $core_lx : $column_x([expr {$column - 1}]) + $slice_width}]
      lappend gaps [list [expr {$x0 + 1}] [expr {$column_x($column) - 1}]]
    }
    lappend gaps [list [expr {$column_x(3) + $slice_width + 1}] [expr {$core_ux - 1}]]
    set_io_pin_constraint -pin_names [port_names $clock_ports] -region bottom:[join [lindex $gaps 2] -]
    set_io_pin_constraint -pin_names [port_names $reset_ports] -region bottom:[join [lindex $gaps 0] -]
    for {set gap 0} {$gap < 5} {incr gap} {
      if {$gap < 4} {
        set starts [list [expr {4 * $gap}] [expr {4 * $gap + 16}]]
      } else {
        set starts {32}
      }
      set chains {}
      foreach start $starts {
        for {set chain $start} {$chain < $start + 4} {incr chain} {
          lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
        }
      }
      set_io_pin_constraint -pin_names [port_names $chains] -region bottom:[join [lindex $gaps $gap] -]
    }
  }
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 1.0
}

foreach side {left right top bottom} {
  set count($side) 0
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] <= 0} {
      incr count(left)
    } elseif {[$box xMax] >= [ord::microns_to_dbu $die_width]} {
      incr count(right)
    } elseif {[$box yMax] >= [ord::microns_to_dbu $die_height]} {
      incr count(top)
    } else {
      incr count(bottom)
    }
  }
}
puts $report "pins: west $count(left), east $count(right), north $count(top), south $count(bottom)"

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.1f%% of the core" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
