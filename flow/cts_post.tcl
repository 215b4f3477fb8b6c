source [file join [file dirname [info script]] memory_clock.tcl]
source [file join [file dirname [info script]] memory_branches.tcl]

# port budgets count from the mean arrival of the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(TSA_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
