source flow/settings/platform.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)

read_db $::env(RESULTS)/6_final.odb
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
if {$level eq "kingfisher_bin"} {
  read_liberty $::env(SLICE_VIEWS)/bin_slice_$corner.lib
}

# The kit's rules hold a single model, index 0, so every corner is extracted
# from it and the files differ only in their node numbers.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)
