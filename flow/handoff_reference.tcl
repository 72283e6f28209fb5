source flow/settings/platform.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)

# routed netlist and parasitics at one corner, as the sign-off reads them
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
foreach view $::env(BLOCK_VIEWS) {
  read_liberty [string map [list % $corner] $view]
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SOURCE_SDC)

# register that each clock's port delays count from
set file [open $::env(OUT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "at_mean_arrival gives no reference pin for $name at $corner: $words"
  }
  set pin [get_full_name [lindex $words $at+1]]
  puts "$name at $corner: $pin"
  puts $file [list $name $pin]
}
close $file
