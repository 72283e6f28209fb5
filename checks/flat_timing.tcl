source flow/settings/platform.tcl
set corner $::env(CORNER)
set out $::env(OUT)
set build $::env(FLOW_BUILD)

# both levels' routed netlists, the slice as netlist rather than as its timing view
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_verilog $build/bin_slice/6_final.v
read_verilog $build/kingfisher_bin/6_final.v
link_design kingfisher_bin

# parasitics of the top, and of every slice by instance
read_spef $build/kingfisher_bin/6_final.spef
set slices [get_cells -filter "ref_name == bin_slice" *]
if {[llength $slices] != 8} {
  error "expected 8 slices, found [llength $slices]"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $build/bin_slice/6_final.spef
}

set ::clock_tree_built 1
read_sdc constraints/kingfisher_bin.func.sdc

set report [open $out w]
puts $report "corner $corner"
puts $report [format "setup %.1f ps" [worst_slack -max]]
puts $report [format "hold %.1f ps" [worst_slack -min]]
puts $report [format "setup tns %.1f ps" [total_negative_slack -max]]
puts $report [format "hold tns %.1f ps" [total_negative_slack -min]]
close $report
report_checks -path_delay max -sort_by_slack -group_path_count 5 > $out.setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 > $out.hold.rpt

# verdict
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  error "flat timing at $corner misses: setup [worst_slack -max] ps, hold [worst_slack -min] ps"
}
puts "flat timing at $corner met"
