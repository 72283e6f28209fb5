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
# Each register file pin has a clock gate of its own. The gates' clock pins
# leave the net for the tree build and join the tree again beside the leaf of
# the nearest register on the same clock, so that the tree builder neither
# balances the register files on a tree of their own nor leaves a gate to
# drive its pin's 25 fF alone. The registers on that clock, clock gates
# aside, are those places.
set gate_pins {}
set gate_clock_net {}
set gate_macro_pin {}
set siblings {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    set gated_net [$iterm getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    set gate NULL
    foreach driver [$gated_net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "NULL"} {
      error "[$inst getName]/$pin is not behind a clock gate"
    }
    set clock_iterm [$gate findITerm CLK]
    set net [$clock_iterm getNet]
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
    lappend gate_pins $clock_iterm
    dict set gate_clock_net $clock_iterm [$net getName]
    dict set gate_macro_pin $clock_iterm "[$inst getName]/$pin"
  }
}
foreach iterm $gate_pins {
  $iterm disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[clock_tree_limits]

# register file clocks onto the tree
# The gate and a clock buffer beside the macro, which drives the pin, take
# the place of two levels of the tree.
set dbu [$block getDbUnitsPerMicron]
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set nearest NULL
  set best 0
  foreach clock_pin [dict get $siblings [dict get $gate_clock_net $iterm]] {
    lassign [$clock_pin getAvgXY] found px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $clock_pin
      set best $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "no register shares the clock of [$gate getName]"
  }
  set leaf_net [$nearest getNet]
  set parent_net $leaf_net
  foreach load [$leaf_net getITerms] {
    if {[$load isOutputSignal]} {
      set parent_net [[[$load getInst] getFirstInput] getNet]
    }
  }
  # One level above the leaves, so that the gate and the buffer after it
  # take the place of a level of the tree and not add to it
  set tap_net $parent_net
  foreach load [$parent_net getITerms] {
    if {[$load isOutputSignal] && [string match clkbuf* [[$load getInst] getName]]} {
      set tap_net [[[$load getInst] getFirstInput] getNet]
    }
  }
  $iterm connect $tap_net
  set macro_pin [dict get $gate_macro_pin $iterm]
  set macro [$block findInst [lindex [split $macro_pin /] 0]]
  lassign [[$macro findITerm [lindex [split $macro_pin /] 1]] getAvgXY] found mx my
  insert_buffer -buffer_cell [lindex $clock_buffers 1] -load_pins [get_pins $macro_pin] \
    -location [list [expr {double($mx) / $dbu}] [expr {double($my) / $dbu}]] \
    -buffer_name clkbuf_regfile -net_name clknet_regfile
  puts "[$gate getName] clocked from [$tap_net getName], above the leaf of [[$nearest getInst] getName]"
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
