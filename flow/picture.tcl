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
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "4_place"}]
set name [expr {$stage eq "4_place" ? $level : "${level}_final"}]
read_def $results/$stage.def

# cells and macros without the supply rails
# Cells are not drawn below a few pixels a row, so the resolution stays fine.
save_image -resolution 0.07 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/$name.png

# small copy for the README
save_image -resolution 0.5 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/${name}_small.png

# copy of about 800 pixels across for the documents
set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[ord::dbu_to_microns [$die dx]] / 800.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/${name}_doc.png
