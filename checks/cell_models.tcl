# usage: tclsh cell_models.tcl OUTPUT -netlist FILE... -models FILE... -given FILE...
# The kit models its RVT cells alone, so each L and SL cell that a netlist uses gets its RVT twin's model under
# its own name. Cells that the project models itself are left out.

set output [lindex $argv 0]
set kind ""
foreach word [lrange $argv 1 end] {
  if {[string match -* $word]} {
    set kind [string range $word 1 end]
    continue
  }
  lappend files($kind) $word
}

# modules and primitives of the kit and of the project
proc read_units {path} {
  set units {}
  set name ""
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {$name eq "" && [regexp {^\s*(module|primitive)\s+([A-Za-z0-9_]+)} $line -> kind name]} {
      set text ""
    }
    if {$name ne ""} {
      append text $line \n
      if {[regexp {^\s*end(module|primitive)\M} $line]} {
        dict set units $name [list $kind $text]
        set name ""
      }
    }
  }
  close $channel
  return $units
}

set models {}
foreach path $files(models) {
  set models [dict merge $models [read_units $path]]
}
set given {}
foreach path [expr {[info exists files(given)] ? $files(given) : {}}] {
  set given [dict merge $given [read_units $path]]
}

# cells that the netlists place
set masters {}
foreach path $files(netlist) {
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:L|R|SL))\s} $line -> master]} {
      dict set masters $master 1
    }
  }
  close $channel
}

set out [open $output w]
dict for {name unit} $models {
  if {[lindex $unit 0] eq "primitive"} {
    puts -nonewline $out [lindex $unit 1]
  }
}
set missing 0
foreach master [lsort [dict keys $masters]] {
  if {[dict exists $given $master]} {
    continue
  }
  regsub {_(L|R|SL)$} $master {_R} base
  if {![dict exists $models $base]} {
    puts stderr "no model for $master"
    incr missing
    continue
  }
  regsub "module\\s+$base\\M" [lindex [dict get $models $base] 1] "module $master" text
  puts -nonewline $out $text
}
close $out
puts "[dict size $masters] cells, $missing without a model"
exit [expr {$missing > 0}]
