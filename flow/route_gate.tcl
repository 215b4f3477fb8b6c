# detailed routing starts only from a global route without overflow and with setup near closure, since repair
# after it is slow
# the channel mouths are kept free of cells, so that the repair after global routing leaves no overflow there.
# The last incremental route writes its report even when it stored no congestion marker, and then with the
# markers of an earlier route, which its log says (GRT-1279); only a report of its own counts
set congestion $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set log [open $::env(LOG_DIR)/5_1_grt.log]
set text [read $log]
close $log
set last [string last "global_route -end_incremental -congestion_report_file $congestion" $text]
if {$last < 0} {
  error "route gate: the global route log has no final incremental route"
}
set stale [regexp {GRT-1279} [string range $text $last [expr {$last + 2000}]]]
if {$stale || ![file exists $congestion]} {
  puts "route gate: no overflow after repair"
} else {
  set report [open $congestion]
  set edges 0
  set worst 0
  foreach line [split [read $report] "\n"] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr edges
      set worst [expr {max($worst, $usage - $capacity)}]
    }
  }
  close $report
  puts "route gate: $edges gcell edges over capacity after repair, at most $worst tracks over"
  if {$edges > 0} {
    error "global route overflows, see $congestion"
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set worst [worst_slack -max]
puts [format "route gate: setup worst slack %.3f ns, total %.3f ns at global route" $worst [total_negative_slack -max]]
if {$worst < -0.3} {
  error "setup misses by more than 0.3 ns at global route"
}
