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

# The abstract closes every layer over the whole slice, pins included, which
# leaves the top's global router no capacity in the gcells at the slice edge.
# The band outside the core holds only pins, so the closed area starts at the
# core instead.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_rect [format {RECT\s+0\s+0\s+%s\s+%s\s*;} [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set core_rect [format "RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
  set file [open $results/$level.lef]
  set text [read $file]
  close $file
  set closed [regsub -all $die_rect $text $core_rect text]
  if {$closed == 0} {
    error "no layer of the abstract is closed over the die"
  }
  set file [open $results/$level.lef w]
  puts -nonewline $file $text
  close $file
}
