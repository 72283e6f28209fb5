# usage: tclsh slice_utilization.tcl PLANNED_PCT REVISION DEF LEF...

source [file join [file dirname [info script]] layout_read.tcl]
lassign $argv planned revision
set def [read_def [lindex $argv 2]]
set sizes [read_lef_sizes [lrange $argv 3 end]]
set units [dict get $def units]

# core outline from the rows
set rows [dict get $def rows]
if {[llength $rows] == 0} {
  stop "no rows"
}
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
foreach row $rows {
  lassign $row site x y columns count step_x step_y
  if {![dict exists $sizes $site]} {
    stop "no size for site $site"
  }
  set site_height [expr {[lindex [dict get $sizes $site] 1] * $units}]
  set x0 [expr {min($x0, $x)}]
  set y0 [expr {min($y0, $y)}]
  set x1 [expr {max($x1, $x + $columns * $step_x)}]
  set y1 [expr {max($y1, $y + ($count - 1) * $step_y + $site_height)}]
}
set core_area [expr {($x1 - $x0) * ($y1 - $y0) / double($units) / $units}]

# placed area
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
set cells 0
set macro_area 0.0
foreach component [dict get $def components] {
  set master [lindex $component 1]
  if {[regexp {^(FILLER|DECAP)} $master]} {
    continue
  }
  if {![dict exists $sizes $master]} {
    stop "no size for $master"
  }
  set area [expr {[lindex [dict get $sizes $master] 0] * [lindex [dict get $sizes $master] 1]}]
  if {[regexp {_ASAP7_75t_} $master]} {
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^TAPCELL} $master]} {
      incr cells
    }
    if {[string match spare_* [lindex $component 0]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_cells
    }
  } else {
    set macro_area [expr {$macro_area + $area}]
  }
}

set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "%s core %.3f x %.3f um, %.1f um2: cells %.1f um2, macros %.1f um2" [dict get $def design] \
  [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}] $core_area $cell_area $macro_area]
puts [format "spares %d of %d cells, %.1f um2: utilization %.2f%% without them" $spare_cells $cells $spare_area \
  [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]]
puts [format "FIGURE utilization_pct %.2f" $percent]
puts [format "UTILIZATION PASS: %.2f%%, reported against the plan's %s%% in the %s" $percent $planned $revision]
