# each memory branch aimed so that its signed-off lead meets the plan, then the base's memory clock and clock
# gate steps
source [file join [file dirname [info script]] memory_leads.tcl]
set ::memory_lead_plan $memory_leads
source [file join [file dirname [info script]] .. memory_clock_detach.tcl]
