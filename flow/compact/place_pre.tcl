source [file join [file dirname [info script]] .. passthru.tcl]
source [file join [file dirname [info script]] wrapper_registers.tcl]
source [file join [file dirname [info script]] reset_ports.tcl]
