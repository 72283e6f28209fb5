# The tree builder trades skew for data slack unless a limit bounds it.
proc clock_tree_limits {} {
  return [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
}

# tree evened out again after edits
proc balance_clock_tree {} {
  repair_clock_tree -max_skew $::clock_max_skew
}

# Without this, hold repair also pads ends that meet the margin, against
# coupling that no limit asks for.
proc hold_repair_options {} {
  return {-hold_missed_only}
}

# opens and rule markers of a routed design
proc routed_faults {drc_file} {
  tee -variable text -quiet [list detailed_route -check_only -output_drc $drc_file]
  set markers [lindex [regexp -all -inline {Number of violations = (\d+)} $text] end]
  return [list [check_wiring] $markers]
}

# Repair also buffers nets into and over hardened blocks against crosstalk,
# which no limit asks for, and may take out the buffer that placement left
# behind an input port. A level's settings can turn off the first and keep the
# second, and both choices stay in the database for the later stages.
proc apply_repair_settings {} {
  if {[info exists ::crosstalk_repair] && !$::crosstalk_repair} {
    set_signoff_parts -noise_cures 0
  }
  if {[info exists ::keep_port_buffers] && $::keep_port_buffers} {
    set_opt_config -keep_port_buffers 1
  }
}
