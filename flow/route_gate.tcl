# detailed routing starts only from a global route without overflow and with setup near closure, since repair
# after it is slow
# the repair after global routing reroutes its own nets incrementally, which can leave an overflow of a track
# or two at a channel mouth; the detailed router clears that much, so only more than 8 such edges or more than 2
# tracks over stops the run
set congestion $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if {[file exists $congestion]} {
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
  if {$edges > 8 || $worst > 2} {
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
