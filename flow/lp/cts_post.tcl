# the root buffers of the clock ports beside their pins, before the base's repair and legalization
set ::port_buffers_clocks 1
source [file join [file dirname [info script]] port_buffers.tcl]
set ::port_buffers_clocks 0

source [file join [file dirname [info script]] .. cts_post.tcl]
