source flow/settings/platform.tcl
set level $::env(LEVEL)
set results $::env(RESULTS)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
if {$level eq "kingfisher_bin"} {
  read_lef $::env(SLICE_VIEWS)/bin_slice.lef
}
read_def $results/4_place.def

# cells and macros without the supply rails
# Cells are not drawn below a few pixels a row, so the resolution stays fine.
save_image -resolution 0.07 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/$level.png

# small copy for the README
save_image -resolution 0.5 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/${level}_small.png
