# usage: tclsh ir_split.tcl LIMIT_PCT BLOCK_SHARE_PCT TOP_SHARE_PCT BLOCK_REPORT TOP_REPORT
# The drops of a rail add, because the block's supply pins sit at the ends of the top's grid.

package require json
source [file join [file dirname [info script]] layout_read.tcl]
lassign $argv limit block_share top_share block_report top_report

# drop in percent of each rail that a report's ir check measured
proc rail_drops {path} {
  set channel [open_file $path]
  set report [json::json2dict [read $channel]]
  close $channel
  # a report on another layout than the one built now is stale
  dict for {input digest} [dict get $report inputs] {
    if {[string match *.def $input]} {
      if {![file readable $input] || [lindex [exec sha256sum $input] 0] ne $digest} {
        stop "$path: made from another $input than the one built now"
      }
    }
  }
  if {![dict exists $report checks ir items]} {
    stop "$path: the ir check did not run"
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    if {![regexp {^drop/(\S+)$} [dict get $item name] -> rail]} {
      continue
    }
    if {![regexp {^([\d.]+) %} [dict get $item text] -> percent]} {
      stop "$path: unparsed ir item [dict get $item name]: [dict get $item text]"
    }
    dict set drops $rail $percent
  }
  if {[dict size $drops] == 0} {
    stop "$path: no drop figures"
  }
  return $drops
}

set block [rail_drops $block_report]
set top [rail_drops $top_report]
if {[lsort [dict keys $block]] ne [lsort [dict keys $top]]} {
  stop "the rails differ: [dict keys $block] and [dict keys $top]"
}

set failed 0
puts [format "%-6s %10s %10s %10s" rail block top sum]
foreach rail [lsort [dict keys $block]] {
  set block_drop [dict get $block $rail]
  set top_drop [dict get $top $rail]
  set sum [expr {$block_drop + $top_drop}]
  puts [format "%-6s %9.3f%% %9.3f%% %9.3f%%" $rail $block_drop $top_drop $sum]
  puts [format "FIGURE ir_drop_%s_pct %.3f" $rail $sum]
  if {$block_drop > $block_share || $top_drop > $top_share || $sum > $limit} {
    set failed 1
  }
}
if {$failed} {
  puts "IR FAIL: above $block_share% in the block, $top_share% at the top or $limit% together"
  exit 1
}
puts "IR PASS: at most $limit% on every rail"
