source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
if {$level eq "kingfisher_bin"} {
  read_lef $::env(SLICE_VIEWS)/bin_slice.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc check {ok text} {
  if {$ok} {
    puts "pass  $text"
    incr ::passed
  } else {
    puts "FAIL  $text"
    incr ::failed
  }
  return $ok
}
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# limits of the level
set limits_file signoff/$level.limits.toml
set limits [open $limits_file]
set limits_text [read $limits]
close $limits
regexp {\ntop_layer\s*=\s*"(M[0-9])"} $limits_text -> limit_layer
regexp {\ntop_supply_layer\s*=\s*"(M[0-9])"} $limits_text -> limit_supply_layer
proc level_of {layer} {
  return [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set text [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area]
if {[info exists target_utilization]} {
  check [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    "$text, target [expr {100 * $target_utilization}]% +- [expr {100 * $utilization_tolerance}]"
} else {
  puts "note  $text"
}

# routing layers
check [expr {[lindex [split $signal_layers -] end] eq $limit_layer}] \
  "signal layers $signal_layers end at $limit_layer, as $limits_file sets"
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
      } elseif {[level_of $layer] > [level_of $limit_layer]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check [expr {[llength $high_pins] == 0}] "no signal pin above $limit_layer [lrange $high_pins 0 4]"
check [expr {[dict keys $supply_layers] eq $limit_supply_layer}] \
  "supply pins on [dict keys $supply_layers], limit $limit_supply_layer"

# pin sides
proc pin_boxes {patterns} {
  set boxes {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        foreach bpin [$bterm getBPins] {
          lappend boxes [list [$bterm getName] [$bpin getBBox]]
        }
      }
    }
  }
  return $boxes
}
proc pins_on {patterns side low high} {
  set boxes [pin_boxes $patterns]
  set misses {}
  foreach item $boxes {
    lassign $item name box
    switch $side {
      west {set ok [expr {[$box xMin] <= [$::die xMin]}]; set along [um [$box yMin]]}
      east {set ok [expr {[$box xMax] >= [$::die xMax]}]; set along [um [$box yMin]]}
      north {set ok [expr {[$box yMax] >= [$::die yMax]}]; set along [um [$box xMin]]}
      south {set ok [expr {[$box yMin] <= [$::die yMin]}]; set along [um [$box xMin]]}
    }
    if {!$ok || $along < $low || $along > $high} {
      lappend misses $name
    }
  }
  check [expr {[llength $boxes] > 0 && [llength $misses] == 0}] \
    [format "%d pins of {%s} on the %s edge from %.1f to %.1f um %s" [llength $boxes] $patterns $side $low $high [lrange $misses 0 3]]
}

set die_width [um [$die dx]]
set die_height [um [$die dy]]

if {$level eq "bin_slice"} {
  set band_low [expr {[um [$core yMax]] - $pin_band}]
  pins_on $west_ports west $band_low $die_height
  pins_on $east_ports east $band_low $die_height
  pins_on $north_ports north [expr {($die_width - $north_pin_span) / 2}] [expr {($die_width + $north_pin_span) / 2}]

  # macro pairs and pin channels
  foreach pattern [list $payload_pattern $fifo_pattern] {
    set pair {}
    foreach inst $macros {
      if {[string match $pattern [$inst getName]]} {
        lappend pair $inst
      }
    }
    set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
    if {![check [expr {[llength $pair] == 2}] "two macros match $pattern"]} {
      continue
    }
    lassign $pair west east
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    check [expr {[$west getOrient] eq "R0" && [$east getOrient] eq "MY"}] \
      "$pattern upright with pins outward: [$west getOrient] [$east getOrient]"
    check [expr {[$west_box xMax] == [$east_box xMin] && [$west_box yMin] == [$east_box yMin]}] \
      "$pattern back to back"
    check [expr {[$west_box yMin] - [$core yMin] < [ord::microns_to_dbu 0.1]}] \
      "$pattern on the south edge of the core"
    foreach channel [list \
        [odb::new_Rect [expr {[$west_box xMin] - [ord::microns_to_dbu $pin_channel]}] [$west_box yMin] [$west_box xMin] [$west_box yMax]] \
        [odb::new_Rect [$east_box xMax] [$east_box yMin] [expr {[$east_box xMax] + [ord::microns_to_dbu $pin_channel]}] [$east_box yMax]]] {
      set clear [expr {[$channel xMin] >= [$core xMin] && [$channel xMax] <= [$core xMax]}]
      foreach other $macros {
        if {[overlaps $channel [$other getBBox]]} {
          set clear 0
        }
      }
      set channel_cells 0.0
      foreach inst $cells {
        set box [$inst getBBox]
        if {![[$inst getMaster] isFiller] && [overlaps $channel $box]} {
          set channel_cells [expr {$channel_cells + [um [$box dx]] * [um [$box dy]]}]
        }
      }
      set density [expr {100 * $channel_cells / ([um [$channel dx]] * [um [$channel dy]])}]
      check [expr {$clear && $density <= $pin_channel_density + 5}] \
        [format "pin channel %.1f to %.1f um: clear of macros and the die edge, %.0f%% cells" \
          [um [$channel xMin]] [um [$channel xMax]] $density]
    }
  }
}

if {$level eq "kingfisher_bin"} {
  pins_on $west_ports west 0 $die_height
  pins_on $north_ports north 0 [expr {[um [$core xMin]] + $west_column}]
  pins_on [concat $clock_ports $reset_ports {scan_in* scan_out*}] south 0 $die_width

  # raster ports in port order, each above the one before
  set previous 0
  for {set port 0} {$port < 8} {incr port} {
    pins_on "rast${port}_*" east $previous $die_height
    foreach item [pin_boxes "rast${port}_*"] {
      set previous [expr {max($previous, [um [[lindex $item 1] yMin]])}]
    }
  }

  # slice rows, channels and spine
  set rows {}
  foreach inst $macros {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  check [expr {[dict size $rows] == 2 && [llength $macros] == 8}] "eight slices in two rows"
  set row_bottoms [lsort -integer [dict keys $rows]]
  foreach bottom $row_bottoms orient {R0 MX} {
    set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $bottom]]
    set orients {}
    foreach inst $members {
      lappend orients [$inst getOrient]
    }
    check [expr {[lsort -unique $orients] eq $orient}] "row at [um $bottom] um in $orient: $orients"
    foreach west [lrange $members 0 end-1] east [lrange $members 1 end] {
      set width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      check [expr {$width <= $slice_channel + 0.001}] [format "channel %s to %s %.3f um, at most %.1f" \
        [$west getName] [$east getName] $width $slice_channel]
      set channel [odb::new_Rect [[$west getBBox] xMax] [[$west getBBox] yMin] [[$east getBBox] xMin] [[$west getBBox] yMax]]
      set inside 0
      foreach cell $cells {
        if {[overlaps $channel [$cell getBBox]]} {
          incr inside
        }
      }
      check [expr {$inside == 0}] "no cell in the channel east of [$west getName]"
    }
  }
  set south_top [[lindex [dict get $rows [lindex $row_bottoms 0]] 0] getBBox]
  set spine_width [um [expr {[lindex $row_bottoms 1] - [$south_top yMax]}]]
  check [expr {abs($spine_width - $spine) <= 1.0}] [format "spine %.2f um, planned %.1f" $spine_width $spine]

  # register file in the west column, north of the spine
  set west_edge [[lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] 0] getBBox]
  set outside {}
  set members 0
  foreach cell $cells {
    set member 0
    foreach pattern $register_file_pattern {
      set member [expr {$member || [string match $pattern [$cell getName]]}]
    }
    foreach pattern $register_file_exclude {
      set member [expr {$member && ![string match $pattern [$cell getName]]}]
    }
    if {$member} {
      incr members
      set box [$cell getBBox]
      if {[$box xMax] > [$west_edge xMin] || [$box yMin] < [lindex $row_bottoms 1]} {
        lappend outside [$cell getName]
      }
    }
  }
  check [expr {$members > 0 && [llength $outside] == 0}] \
    "$members register file cells in the west column north of the spine [lrange $outside 0 3]"
}

# keep-out around every macro
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  set keep_out [odb::new_Rect [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach cell $cells {
    if {[overlaps $keep_out [$cell getBBox]]} {
      lappend intruders [$cell getName]
    }
  }
}
check [expr {[llength $intruders] == 0}] "no cell within $macro_halo um of a macro [lrange $intruders 0 3]"

# scan flops
set plain {}
set scan_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
    lappend plain [$inst getName]
  }
}
check [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "every flop a scan flop: [llength $scan_flops] scan, [llength $plain] other [lrange $plain 0 3]"

# Placement buffers the enable and the looped QN nets, so both are traced
# back through buffers and inverters to where they start.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName] $inversions]
        }
      }
      return [list none "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master -> kind]} {
      if {$kind ne "BUF"} {
        incr inversions
      }
      set net [[$inst getFirstInput] getNet]
    } else {
      return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
  }
  return [list none "" $inversions]
}
set loose {}
foreach inst $scan_flops {
  lassign [source_of [[$inst findITerm SE] getNet]] kind name inversions
  if {$kind ne "port" || $name ne $scan_enable_port || $inversions % 2 != 0} {
    lappend loose [$inst getName]
  }
}
check [expr {[llength $loose] == 0}] "every SE on $scan_enable_port [lrange $loose 0 3]"

# chains
# Until the chains are stitched each SI is looped to its own QN.
if {$scan_stitched} {
  set heads {}
  set next {}
  set inverting {}
  foreach inst $scan_flops {
    lassign [source_of [[$inst findITerm SI] getNet]] kind name inversions
    if {$inversions % 2 != 0} {
      lappend inverting [$inst getName]
    }
    if {$kind eq "port"} {
      dict set heads $name $inst
    } elseif {$kind eq "pin" && [string match */QN $name]} {
      dict set next [string range $name 0 end-3] $inst
    }
  }
  check [expr {[llength $inverting] == 0}] "no inverter between a flop's QN and the next SI [lrange $inverting 0 3]"
  set chains 0
  set visited 0
  set order {}
  dict for {port inst} $heads {
    set length 1
    dict lappend order $port [$inst getName]
    while {[dict exists $next [$inst getName]] && $length <= [llength $scan_flops]} {
      set inst [dict get $next [$inst getName]]
      dict lappend order $port [$inst getName]
      incr length
    }
    set tail "[$inst getName]/QN"
    foreach bterm [$block getBTerms] {
      if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"
          && [lindex [source_of [$bterm getNet]] 1] eq $tail} {
        incr chains
        incr visited $length
      }
    }
  }
  # chains of a hardened block pass from its scan_in to its scan_out pin
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    lassign [source_of [$bterm getNet]] kind name
    if {$kind eq "pin" && [regexp {^(.*)/scan_out(\[[0-9]+\])$} $name -> inst_name index]} {
      set input [[$block findInst $inst_name] findITerm "scan_in$index"]
      if {[lindex [source_of [$input getNet]] 0] eq "port"} {
        incr chains
      }
    }
  }
  check [expr {$chains == $scan_chains && $visited == [llength $scan_flops]}] \
    "$chains of $scan_chains chains from scan_in to scan_out through $visited of [llength $scan_flops] flops"

  # The chain map predicts the shifted bits, so it must follow the chains as
  # they are wired.
  if {[info exists scan_map] && [file exists $::env(RESULTS)/$scan_map]} {
    set mapped {}
    set file [open $::env(RESULTS)/$scan_map]
    foreach line [split [read $file] \n] {
      if {[regexp {^(\d+) (\d+) (\S+) ([01])$} $line -> chain position flop inverted]} {
        dict lappend mapped "scan_in\[$chain\]" $flop
      }
    }
    close $file
    set differing {}
    dict for {port flops} $order {
      if {![dict exists $mapped $port] || [dict get $mapped $port] ne $flops} {
        lappend differing $port
      }
    }
    check [expr {[dict size $mapped] == [dict size $order] && [llength $differing] == 0}] \
      "[dict size $mapped] chains in $scan_map as wired [lrange $differing 0 3]"
  }
} else {
  set looped 0
  foreach inst $scan_flops {
    lassign [source_of [[$inst findITerm SI] getNet]] kind name inversions
    if {$kind eq "pin" && $name eq "[$inst getName]/QN" && $inversions % 2 == 0} {
      incr looped
    }
  }
  check [expr {$looped == [llength $scan_flops]}] "chains not stitched yet: $looped of [llength $scan_flops] SI looped to QN"
  puts "note  the $scan_chains chains are not checked until they are stitched"
}

# spares
if {[info exists spare_regions]} {
  set kinds [dict keys $spare_group]
  set spares {}
  set members {}
  foreach inst $cells {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^spare_([a-z0-9]+)_([0-9]+)_([a-z0-9]+)$} $name -> region group kind]} {
      dict lappend spares $region $group [list $kind $inst]
      continue
    }
    foreach {region patterns excludes groups clock} $spare_regions {
      set member 0
      foreach pattern $patterns {
        set member [expr {$member || [string match $pattern $name]}]
      }
      foreach pattern $excludes {
        set member [expr {$member && ![string match $pattern $name]}]
      }
      if {$member} {
        dict lappend members $region $inst
      }
    }
  }

  # groups by region, each whole and within reach of its unit's cells
  set spare_count 0
  set group_width [[[ord::get_db] findMaster $spare_tie] getWidth]
  foreach {kind cell} $spare_group {
    incr group_width [[[ord::get_db] findMaster $cell] getWidth]
  }
  set reach [expr {$group_width + [ord::microns_to_dbu 2.0]}]
  foreach {region patterns excludes groups clock} $spare_regions {
    set groups_found {}
    if {[dict exists $spares $region]} {
      foreach {group item} [dict get $spares $region] {
        dict lappend groups_found $group $item
      }
    }
    set unit_box {}
    if {[dict exists $members $region]} {
      foreach inst [dict get $members $region] {
        set box [$inst getBBox]
        if {$unit_box eq ""} {
          set unit_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          lassign $unit_box x0 y0 x1 y1
          set unit_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
      }
    }
    set broken {}
    set away {}
    dict for {group items} $groups_found {
      set have [lsort [lmap item $items {lindex $item 0}]]
      if {$have ne [lsort [concat $kinds tie]]} {
        lappend broken "$region $group"
      }
      foreach item $items {
        incr spare_count
        set box [[lindex $item 1] getBBox]
        if {$unit_box eq "" || [$box xMin] < [lindex $unit_box 0] - $reach || [$box xMax] > [lindex $unit_box 2] + $reach
            || [$box yMin] < [lindex $unit_box 1] - $reach || [$box yMax] > [lindex $unit_box 3] + $reach} {
          lappend away [[lindex $item 1] getName]
        }
      }
    }
    check [expr {[dict size $groups_found] == $groups && [llength $broken] == 0}] \
      "spare region $region: [dict size $groups_found] whole groups of [expr {[llength $kinds] + 1}] cells, planned $groups [lrange $broken 0 3]"
    check [expr {$unit_box ne "" && [llength $away] == 0}] \
      "spare region $region: every spare within [format %.1f [um $reach]] um of the unit's cells [lrange $away 0 3]"
  }
  set function_cells 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
      incr function_cells
    }
  }
  incr function_cells -$spare_count
  puts [format "note  %d spare cells, %.2f%% of the level's %d other cells" $spare_count \
    [expr {100.0 * $spare_count / max(1, $function_cells)}] $function_cells]

  # clear of halos and placement blockages
  set blocked {}
  set keep_outs {}
  foreach inst $macros {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    lappend keep_outs [odb::new_Rect [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict for {region groups_list} $spares {
    foreach {group item} $groups_list {
      set inst [lindex $item 1]
      foreach keep_out $keep_outs {
        if {[overlaps $keep_out [$inst getBBox]]} {
          lappend blocked [$inst getName]
        }
      }
    }
  }
  check [expr {[llength $blocked] == 0}] \
    "no spare in a macro halo, pin channel or placement blockage ([llength $keep_outs] areas) [lrange $blocked 0 3]"

  # inputs tied low, flops in a chain
  # A spare that a metal ECO has taken drives a load other than a scan input,
  # and its inputs are then the ECO's.
  # The chain from a spare flop may pass buffers and inverters of hold repair
  # before the next SI or scan_out, and that alone is no use.
  proc reaches_function {net depth} {
    if {$depth > 8} {
      return 1
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[[$load getInst] getMaster] getName]
      if {[[$load getMTerm] getName] eq "SI"} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_function [$output getNet] [expr {$depth + 1}]]} {
            return 1
          }
        }
        continue
      }
      return 1
    }
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
    return 0
  }
  proc spare_in_use {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [reaches_function [$iterm getNet] 0]} {
        return 1
      }
    }
    return 0
  }
  set loose_inputs {}
  set spare_flops {}
  set taken 0
  dict for {region groups_list} $spares {
    foreach {group item} $groups_list {
      lassign $item kind inst
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend spare_flops [$inst getName]
      }
      if {$kind ne "tie" && [spare_in_use $inst]} {
        incr taken
        continue
      }
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set inputs [list [$inst findITerm D]]
      } else {
        set inputs {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
      foreach iterm $inputs {
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
        if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
          lappend loose_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  check [expr {[llength $loose_inputs] == 0}] \
    "every free spare input tied low, flops by D alone, $taken spares in use [lrange $loose_inputs 0 3]"
  set chained {}
  if {$scan_stitched} {
    dict for {port flops} $order {
      foreach flop $flops {
        dict set chained $flop 1
      }
    }
  }
  set unchained {}
  foreach flop $spare_flops {
    if {![dict exists $chained $flop]} {
      lappend unchained $flop
    }
  }
  check [expr {[llength $spare_flops] > 0 && [llength $unchained] == 0}] \
    "[llength $spare_flops] spare flops, each in a chain from scan_in to scan_out [lrange $unchained 0 3]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
