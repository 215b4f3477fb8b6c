source [file join [file dirname [info script]] fanout_trees.tcl]
source [file join [file dirname [info script]] spares.tcl]
