# usage: tclsh slvt_share.tcl LIMIT_PCT TOP_DEF BLOCK_DEF BLOCK_MASTER

source [file join [file dirname [info script]] layout_read.tcl]
lassign $argv limit top_def block_def block_master

proc count_cells {def} {
  set counts [dict create L 0 R 0 SL 0]
  foreach component [dict get $def components] {
    set master [lindex $component 1]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![physical_only $master]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc share {counts} {
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  if {$total == 0} {
    stop "no standard cells"
  }
  return [expr {100.0 * [dict get $counts SL] / $total}]
}

set top [read_def $top_def]
set block [read_def $block_def]
set copies [llength [lsearch -all -index 1 [dict get $top components] $block_master]]
if {$copies == 0} {
  stop "$top_def places no $block_master"
}

set top_counts [count_cells $top]
set block_counts [count_cells $block]
set all_counts {}
foreach vt {L R SL} {
  dict set all_counts $vt [expr {[dict get $top_counts $vt] + $copies * [dict get $block_counts $vt]}]
}

set failed 0
puts [format "%-22s %8s %8s %8s %8s" level LVT RVT SLVT "SLVT %"]
foreach {level counts} [list [dict get $top design] $top_counts [dict get $block design] $block_counts \
    "all, $copies blocks" $all_counts] {
  set percent [share $counts]
  puts [format "%-22s %8d %8d %8d %8.2f" $level [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
    $percent]
  if {$percent > $limit} {
    set failed 1
  }
}
puts [format "FIGURE slvt_pct %.2f" [share $all_counts]]
if {$failed} {
  puts "SLVT FAIL: above $limit%"
  exit 1
}
puts "SLVT PASS: at most $limit% at every level"
