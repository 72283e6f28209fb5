source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
source $::env(PNR_HOOKS)
set results $::env(RESULTS)
set report_file $results/reports/6_final.rpt

# the routed layout after the hold trim, or an ECO's spliced one
set source [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "5_5_trim"}]
read_db $results/$source.odb

# The views are written ahead of extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

define_corners ss ff
foreach corner {ss ff} {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
  if {$level eq "kingfisher_bin"} {
    read_liberty -corner $corner $::env(SLICE_VIEWS)/bin_slice_$corner.lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef

# wiring and rules
lassign [routed_faults $results/reports/6_final_drc.rpt] opens markers
set report [open $report_file w]
puts $report "wiring faults $opens, router rule markers $markers"
close $report

# timing of both modes on extracted wires
foreach mode {func shift} sdc [list $::env(SDC) $::env(SHIFT_SDC)] {
  read_sdc $sdc
  set report [open $report_file a]
  puts $report "\n$mode mode, extracted parasitics"
  close $report
  foreach corner {ss ff} {
    foreach delay {max min} {
      tee -file $report_file -append -quiet [list report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1]
    }
  }
  tee -file $report_file -append -quiet {report_tns -digits 1}
}
read_sdc $::env(SDC)
tee -file $report_file -append -quiet {report_clock_skew -digits 1}
tee -file $report_file -append -quiet {report_checks -path_delay max -scenes ss -group_path_count 2 -fields {slew cap fanout} -digits 1}
tee -file $report_file -append -quiet {report_checks -path_delay min -scenes ff -group_path_count 2 -fields {slew cap fanout} -digits 1}

# Sign-off judges slew and load on the held scan_en tree too.
unset_case_analysis [get_ports $scan_enable_port]
tee -file $report_file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
tee -file $report_file -append -quiet {report_design_area}

# GDS, merged in KLayout
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set merge [list $python flow/merge_gds.py --def $results/6_final.def --tech $layer_map --allow-empty $gds_allow_empty \
  --out $results/6_final.gds --lef $tech_lef]
foreach lef [concat $cell_lefs [list $sram_lef]] {
  lappend merge --lef $lef
}
foreach gds $cell_gds {
  lappend merge --gds $gds
}
if {$level eq "kingfisher_bin"} {
  lappend merge --lef $::env(SLICE_VIEWS)/bin_slice.lef --block-gds $::env(SLICE_VIEWS)/6_final.gds
}
puts [exec {*}$merge 2>@1]
