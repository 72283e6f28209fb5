# usage: tclsh top_outline.tcl CHANNEL_LIMIT_UM TOP_DEF BLOCK_MASTER LEF...
# the LEFs give the block's size and the cells' sizes

source [file join [file dirname [info script]] layout_read.tcl]
lassign $argv limit top_def master
set def [read_def $top_def]
set sizes [read_lef_sizes [lrange $argv 3 end]]
set units [dict get $def units]
if {![dict exists $sizes $master]} {
  stop "no size for $master"
}
lassign [dict get $sizes $master] width height

# outlines in um, rows keyed by their lower edge
set rows {}
foreach component [dict get $def components] {
  lassign $component name component_master x y orientation
  if {$component_master ne $master} {
    continue
  }
  if {$orientation ni {N S FN FS}} {
    stop "$name is turned ($orientation)"
  }
  set left [expr {$x / double($units)}]
  set bottom [expr {$y / double($units)}]
  dict lappend rows $bottom [list $name $left [expr {$left + $width}]]
}
if {[dict size $rows] != 2} {
  stop "the blocks stand in [dict size $rows] rows, not two"
}

set failed 0
set widest 0.0
foreach bottom [lsort -real [dict keys $rows]] {
  set blocks [lsort -real -index 1 [dict get $rows $bottom]]
  for {set i 1} {$i < [llength $blocks]} {incr i} {
    lassign [lindex $blocks $i-1] west_name - west_right
    lassign [lindex $blocks $i] east_name east_left
    set gap [expr {$east_left - $west_right}]
    set widest [expr {max($widest, $gap)}]
    set verdict [expr {$gap > $limit ? "above $limit" : "ok"}]
    puts [format "channel %-9s %-9s %7.3f um  %s" $west_name $east_name $gap $verdict]
    if {$gap > $limit || $gap < 0} {
      set failed 1
    }
  }
}

lassign [lsort -real [dict keys $rows]] south north
set spine [expr {$north - ($south + $height)}]
lassign [dict get $def die] x0 y0 x1 y1
set die_width [expr {($x1 - $x0) / double($units)}]
set die_height [expr {($y1 - $y0) / double($units)}]
puts [format "spine %.3f um between the rows at %.3f and %.3f um" $spine $south $north]
puts [format "die %.3f x %.3f um, aspect %.2f:1" $die_width $die_height [expr {$die_width / $die_height}]]
# cell density of the columns and the spine
# Each region is the free area between the die edge or the slices, and a cell
# counts where its origin lies. Fill, taps and decaps are left out.
set all_blocks {}
foreach bottom [dict keys $rows] {
  lappend all_blocks {*}[dict get $rows $bottom]
}
set slices_west [tcl::mathfunc::min {*}[lmap block $all_blocks {lindex $block 1}]]
set slices_east [tcl::mathfunc::max {*}[lmap block $all_blocks {lindex $block 2}]]
set die_x0 [expr {$x0 / double($units)}]
set die_x1 [expr {$x1 / double($units)}]
set die_y0 [expr {$y0 / double($units)}]
set die_y1 [expr {$y1 / double($units)}]
set regions [list \
  west [list $die_x0 $die_y0 $slices_west $die_y1] \
  east [list $slices_east $die_y0 $die_x1 $die_y1] \
  spine [list $slices_west [expr {$south + $height}] $slices_east $north]]
set region_area [dict create]
foreach {region box} $regions {
  dict set region_area $region 0.0
}
foreach component [dict get $def components] {
  lassign $component name component_master x y orientation
  if {$component_master eq $master || [physical_only $component_master]} {
    continue
  }
  if {![dict exists $sizes $component_master]} {
    stop "no size for $component_master"
  }
  set cell_x [expr {$x / double($units)}]
  set cell_y [expr {$y / double($units)}]
  foreach {region box} $regions {
    lassign $box rx0 ry0 rx1 ry1
    if {$cell_x >= $rx0 && $cell_x < $rx1 && $cell_y >= $ry0 && $cell_y < $ry1} {
      lassign [dict get $sizes $component_master] cell_width cell_height
      dict set region_area $region [expr {[dict get $region_area $region] + $cell_width * $cell_height}]
      break
    }
  }
}
foreach {region box} $regions {
  lassign $box rx0 ry0 rx1 ry1
  set area [expr {($rx1 - $rx0) * ($ry1 - $ry0)}]
  set density [expr {100.0 * [dict get $region_area $region] / $area}]
  puts [format "%-5s %7.3f x %7.3f um, cells %8.1f um2, density %5.1f%%" $region [expr {$rx1 - $rx0}] \
    [expr {$ry1 - $ry0}] [dict get $region_area $region] $density]
  puts [format "FIGURE %s_density_pct %.1f" $region $density]
}

puts [format "FIGURE channel_um %.3f" $widest]
puts [format "FIGURE spine_um %.3f" $spine]
puts [format "FIGURE aspect %.2f" [expr {$die_width / $die_height}]]
if {$failed || $spine < 0} {
  puts "OUTLINE FAIL: a channel above $limit um, or blocks that overlap"
  exit 1
}
puts "OUTLINE PASS: every channel at most $limit um, spine and aspect reported"
