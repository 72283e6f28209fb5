source flow/settings/platform.tcl
set results $::env(RESULTS)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef $::env(SLICE_VIEWS)/bin_slice.lef
read_def $results/6_final.def
set block [ord::get_db_block]

# the cells on the ECO's new nets, with a margin
set file [open $results/eco_nets.txt]
set changed [lmap line [split [string trim [read $file]] \n] {lindex $line 0}]
close $file
set area {}
foreach name $changed {
  set net [$block findNet $name]
  if {[lindex [regexp -inline {^eco[0-9]*_} $name] 0] eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$area eq {}} {
      set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $area x0 y0 x1 y1
    set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set margin [ord::microns_to_dbu 3.0]
lassign $area x0 y0 x1 y1
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {ord::dbu_to_microns $value}]

# changed nets highlighted over the cells, other nets and the supply rails left out
foreach name $changed {
  select -type Net -name $name -highlight 0
}
save_image -area $area -resolution [expr {([lindex $area 2] - [lindex $area 0]) / 900.0}] \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/kingfisher_bin_eco.png
exit
