set level [lindex $argv 0]
set options [dict create -out build/synth/$level -rtl {} -boxes {} -box_lib {} -threads 4]
foreach {key value} [lrange $argv 1 end] {
    if {![dict exists $options $key]} { error "synth.tcl: unknown option $key" }
    dict set options $key $value
}
set out [dict get $options -out]
file mkdir $out

set platform $env(FLOW_HOME)/platforms/asap7
set_thread_count [dict get $options -threads]

# libraries, slow corner
set lib_dir $platform/lib/NLDM
set families {SIMPLE INVBUF AO OA SEQ}
foreach vt {LVT SLVT} {
    foreach family $families {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
if {$level eq "bin_slice"} {
    read_liberty $lib_dir/fakeregfile_128x64.lib
}
if {[dict get $options -box_lib] ne ""} {
    read_liberty [dict get $options -box_lib]
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {$level eq "bin_slice"} {
    read_lef $platform/lef/fakeregfile_128x64.lef
}

# cells kept out
# DFFHQx4 and the falling-edge flops have no scan twin, and the layout swaps DFFHQN for SDFH later.
# The small xp cells stay out as in the layout's own list.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_dont_use $dont_use

# sources, the package first
set sources {}
foreach file [concat [dict get $options -rtl] [dict get $options -boxes]] {
    if {$file ni $sources} { lappend sources $file }
}
set packages [lsearch -all -inline -glob $sources *_pkg.sv]
set sources [concat $packages [lsearch -all -inline -not -glob $sources *_pkg.sv]]
if {[llength [dict get $options -boxes]]} {
    read_rtl -top $level -blackbox bin_slice {*}$sources
} else {
    read_rtl -top $level {*}$sources
}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints of the functional mode
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

synthesize -effort high -stages $out/stages
write_netlist $out/$level.v

file copy -force constraints/$level.func.sdc $out/$level.sdc

# reports
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $out/electrical.rpt

# cell classes and threshold mix
set total 0
set buffers 0
set ties 0
set registers 0
set macros 0
set area 0.0
set by_vt [dict create L 0 SL 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[get_property $cell is_macro]} { incr macros; continue }
    incr total
    if {[string match TIE* $name]} { incr ties }
    if {[get_property $cell is_buffer]} { incr buffers }
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {^(DFF|SDF)} $name]} { incr registers }
    if {[regexp {_ASAP7_75t_(L|SL)$} $name -> vt]} { dict incr by_vt $vt }
}
set summary [open $out/summary.txt w]
puts $summary "level $level"
puts $summary "standard_cells $total"
puts $summary "logic_cells [expr {$total - $buffers - $ties}]"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "registers $registers"
puts $summary "macros $macros"
puts $summary [format "standard_cell_area_um2 %.1f" $area]
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $by_vt SL] / max(1, $total)}]]
puts $summary [format "setup_slack_ideal_ps %.1f" [worst_slack -max]]
close $summary
