# usage: tclsh scan_chains.tcl OUTPUT MAP [INSTANCE PORT_OFFSET MAP]...
# The first map is the level's own. Each further one is a hardened block's, whose chains enter and leave through
# the level's scan ports from PORT_OFFSET on.

set output [lindex $argv 0]
set maps [concat [list {} 0 [lindex $argv 1]] [lrange $argv 2 end]]

proc stop {message} {
  puts stderr "scan map: $message"
  exit 1
}

set chains {}
foreach {instance offset map_path} $maps {
  set scope [expr {$instance eq "" ? "" : "$instance."}]
  set channel [open $map_path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^# chain (\d+) from scan_in\[(\d+)\] to scan_out\[(\d+)\]: (\d+) flops, \S+ inverted ([01])$} \
        $line -> chain in_bit out_bit length inverted]} {
      dict set chains $scope$chain [list [expr {$in_bit + $offset}] [expr {$out_bit + $offset}] $length $inverted]
    } elseif {[regexp {^#} $line] || [string trim $line] eq ""} {
    } elseif {[regexp {^(\d+) (\d+) (\S+) ([01])$} $line -> chain position name inverted]} {
      set name [string map {\\ {}} $name]
      if {[info exists flop($scope$chain,$position)]} {
        stop "$map_path: chain $chain position $position appears twice"
      }
      if {[info exists seen($scope$name)]} {
        stop "$map_path: $name is in two places"
      }
      set seen($scope$name) 1
      set flop($scope$chain,$position) [list $scope $name $inverted]
    } else {
      stop "$map_path: unparsed line: $line"
    }
  }
  close $channel
}

if {[dict size $chains] == 0} {
  stop "no chains"
}

# the chain table, in port order
set order [lsort -integer -index 1 [lmap key [dict keys $chains] {list $key [lindex [dict get $chains $key] 0]}]]
set ports 0
set flops 0
set table {}
foreach item $order {
  set key [lindex $item 0]
  lassign [dict get $chains $key] in_bit out_bit length inverted
  for {set position 0} {$position < $length} {incr position} {
    if {![info exists flop($key,$position)]} {
      stop "chain $key has no flop at position $position"
    }
  }
  if {[info exists flop($key,$length)]} {
    stop "chain $key is longer than its $length flops"
  }

  # the chain ends on the last flop's inverted output
  set last_inverted [lindex $flop($key,[expr {$length - 1}]) 2]
  if {$inverted == $last_inverted} {
    stop "chain $key ends inverted $inverted after a last flop inverted $last_inverted"
  }
  lappend table "'{$in_bit, $out_bit, $length, $inverted}"
  set ports [expr {max($ports, $in_bit + 1, $out_bit + 1)}]
  incr flops $length
}

set out [open $output w]
puts $out "localparam int CHAINS = [llength $order];"
puts $out "localparam int PORTS = $ports;"
puts $out "localparam int FLOPS = $flops;"
puts $out "localparam int CHAIN \[CHAINS\]\[4\] = '{[join $table {, }]};"
puts $out ""

# every flop's output against the bit shifted into its position
puts $out "task automatic check_flops();"
set index 0
foreach item $order {
  set key [lindex $item 0]
  set length [lindex [dict get $chains $key] 2]
  for {set position 0} {$position < $length} {incr position} {
    lassign $flop($key,$position) scope name inverted
    puts $out "  check_flop($index, $position, $inverted, dut.$scope\\$name .QN, \"$scope$name\");"
  }
  incr index
}
puts $out "endtask"
close $out
puts "[llength $order] chains, $flops flops"
