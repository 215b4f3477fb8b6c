# the memory leads of the grade's clock plan, then the base's memory clock and clock gate steps. The ideal
# leads of the constraints are taken off first, since a pin's latency would hide its built branch
source $::env(TSA_ROOT)/constraints/tsa_143_leads.tcl
set ::memory_lead_plan $memory_leads
foreach {wrapper lead} $memory_leads {
  unset_clock_latency [get_pins $wrapper/u_mem/A_CLK]
}
source $::env(TSA_ROOT)/flow/memory_clock_detach.tcl
