# detailed routing starts only from a global route without overflow and with setup near closure, since repair
# after it is slow
set congestion $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if {[file exists $congestion]} {
  error "global route overflows, see $congestion"
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set worst [worst_slack -max]
puts [format "route gate: setup worst slack %.3f ns, total %.3f ns at global route" $worst [total_negative_slack -max]]
if {$worst < -0.3} {
  error "setup misses by more than 0.3 ns at global route"
}
