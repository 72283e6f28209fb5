# Flat timing of the top's views (HOLD_VIEWS), with every slice as its
# routed netlist and parasitics, at one corner: the ends whose hold or setup
# slack is under its target (flow/flat_hold.tcl), into
# reports/HOLD_FLAT_CORNER.txt. One corner a session.
source flow/settings/platform.tcl
source flow/settings/flat_hold.tcl
set corner $::env(CORNER)
set results $::env(RESULTS)
set slices $::env(SLICE_VIEWS)
set views $results/$::env(HOLD_VIEWS)
set out $results/reports/$::env(HOLD_FLAT)_$corner.txt

foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_verilog $slices/6_final.v
read_verilog $views.v
link_design kingfisher_bin
read_spef $views.spef
set slice_cells [get_cells -filter "ref_name == bin_slice" *]
if {[llength $slice_cells] != 8} {
  error "expected 8 slices, found [llength $slice_cells]"
}
foreach slice $slice_cells {
  read_spef -path [get_full_name $slice] $slices/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

set file [open $out w]
puts $file [format "corner %s worst_hold %.2f worst_setup %.2f" $corner [worst_slack -min] [worst_slack -max]]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $flat_hold_target] {
  set pin [get_full_name [get_property $path endpoint]]
  set inside [regexp {^u_slice[0-7]/} $pin]
  puts $file [format "end %s %.2f %s" $pin [get_property $path slack] [expr {$inside ? "slice" : "top"}]]
}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $flat_setup_target] {
  set pin [get_full_name [get_property $path endpoint]]
  set inside [regexp {^u_slice[0-7]/} $pin]
  puts $file [format "late %s %.2f %s" $pin [get_property $path slack] [expr {$inside ? "slice" : "top"}]]
}
close $file
