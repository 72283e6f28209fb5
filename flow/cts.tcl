source flow/settings/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
source $::env(PNR_HOOKS)
set results $::env(RESULTS)
set report_file $results/reports/5_2_cts.rpt

read_db $results/5_1_stitch.odb
apply_repair_settings
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
  if {$level eq "kingfisher_bin"} {
    read_liberty -corner $corner $::env(SLICE_VIEWS)/bin_slice_$corner.lib
  }
}
read_sdc $::env(SDC)

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# every switching port behind a buffer of its own
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement

# The pin channels of the slice and the spine's edge bands of the top have
# kept their low density through placement. Their partial blockages go now,
# because check_placement counts every tap under them as a fault, and the
# hold buffers at the macro pins need the room.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# register file clocks off the tree
# The registers on the same clock net, clock gates aside, are kept as the
# places where the pins join the tree again, so that no register file ends up
# behind a clock gate.
set sram_pins {}
set sram_clock_net {}
set siblings {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend sram_pins $iterm
    if {![dict exists $siblings [$net getName]]} {
      set registers {}
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
            && [[$load getMTerm] getName] eq "CLK"} {
          lappend registers $load
        }
      }
      dict set siblings [$net getName] $registers
    }
    dict set sram_clock_net $iterm [$net getName]
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[clock_tree_limits]

# register file clocks onto the tree
# Each macro gets a buffer of its own beside the leaf buffer of its nearest
# register, because its two clock pins load 25 fF each.
set macro_pins {}
foreach iterm $sram_pins {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $macro_pins {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set nearest NULL
  set best 0
  foreach clock_pin [dict get $siblings [dict get $sram_clock_net [lindex $iterms 0]]] {
    lassign [$clock_pin getAvgXY] found px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $clock_pin
      set best $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "no register shares the clock of $name"
  }
  set leaf_net [$nearest getNet]
  set parent_net $leaf_net
  foreach load [$leaf_net getITerms] {
    if {[$load isOutputSignal]} {
      set parent_net [[[$load getInst] getFirstInput] getNet]
    }
  }
  set pins {}
  foreach iterm $iterms {
    $iterm connect $parent_net
    lappend pins "$name/[[$iterm getMTerm] getName]"
  }
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins $pins] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_regfile -net_name clknet_regfile
  puts "$name clocked from [$parent_net getName], beside the leaf of [[$nearest getInst] getName]"
}
detailed_placement

# Port delays count from the mean clock arrival from here on.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# register file hold margin
set sram_clocks {}
foreach cell [get_cells -filter "ref_name == $sram_master"] {
  foreach pin $sram_clock_pins {
    lappend sram_clocks [get_pins [get_full_name $cell]/$pin]
  }
}
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clocks
estimate_parasitics -placement

balance_clock_tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]

# The chains shift with scan_en at 1, so hold is repaired under the shift
# constraints as well before the functional ones come back.
read_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
read_sdc $::env(SDC)
detailed_placement
estimate_parasitics -placement

unset_clock_uncertainty -hold $sram_clocks
set report [open $report_file w]
puts $report "clock tree, placement parasitics"
close $report
foreach corner {ss ff} {
  foreach delay {max min} {
    tee -file $report_file -append -quiet [list report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1]
  }
}
tee -file $report_file -append -quiet {report_tns -digits 1}
tee -file $report_file -append -quiet {report_clock_skew -digits 1}
tee -file $report_file -append -quiet {report_checks -path_delay max -scenes ss -group_path_count 2 -fields {slew cap fanout} -digits 1}
tee -file $report_file -append -quiet {report_checks -path_delay min -scenes ff -group_path_count 2 -fields {slew cap fanout} -digits 1}
tee -file $report_file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
tee -file $report_file -append -quiet {report_design_area}

write_db $results/5_2_cts.odb
write_def $results/5_2_cts.def
