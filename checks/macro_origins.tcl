# usage: tclsh macro_origins.tcl BASE_DEF REVISION_DEF MASTER...

source [file join [file dirname [info script]] layout_read.tcl]
set base_def [lindex $argv 0]
set revision_def [lindex $argv 1]
set masters [lrange $argv 2 end]

proc origins {def masters} {
  set placed {}
  foreach component [dict get $def components] {
    lassign $component name master x y orientation
    if {$master in $masters} {
      dict set placed $name [list $master $x $y $orientation]
    }
  }
  return $placed
}

set base [read_def $base_def]
set revision [read_def $revision_def]
if {[dict get $base die] ne [dict get $revision die]} {
  puts "die [dict get $revision die] differs from the base's [dict get $base die]"
  puts "ORIGINS FAIL"
  exit 1
}
set units [dict get $base units]
set base_origins [origins $base $masters]
set revision_origins [origins $revision $masters]
if {[dict size $base_origins] == 0} {
  stop "$base_def places none of $masters"
}

set differences 0
dict for {name place} $base_origins {
  if {![dict exists $revision_origins $name]} {
    puts "$name is missing"
    incr differences
  } elseif {[dict get $revision_origins $name] ne $place} {
    lassign $place master x y orientation
    lassign [dict get $revision_origins $name] new_master new_x new_y new_orientation
    puts [format "%s %s at %.3f %.3f %s, the base's at %.3f %.3f %s" $name $new_master \
      [expr {double($new_x) / $units}] [expr {double($new_y) / $units}] $new_orientation \
      [expr {double($x) / $units}] [expr {double($y) / $units}] $orientation]
    incr differences
  }
}
foreach name [dict keys $revision_origins] {
  if {![dict exists $base_origins $name]} {
    puts "$name is not in the base"
    incr differences
  }
}

puts "FIGURE macros_compared [dict size $base_origins]"
puts "FIGURE macros_moved $differences"
if {$differences > 0} {
  puts "ORIGINS FAIL"
  exit 1
}
puts "ORIGINS PASS"
