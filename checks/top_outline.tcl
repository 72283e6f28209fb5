# usage: tclsh top_outline.tcl CHANNEL_LIMIT_UM TOP_DEF BLOCK_MASTER LEF...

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
puts [format "FIGURE channel_um %.3f" $widest]
puts [format "FIGURE spine_um %.3f" $spine]
puts [format "FIGURE aspect %.2f" [expr {$die_width / $die_height}]]
if {$failed || $spine < 0} {
  puts "OUTLINE FAIL: a channel above $limit um, or blocks that overlap"
  exit 1
}
puts "OUTLINE PASS: every channel at most $limit um, spine and aspect reported"
