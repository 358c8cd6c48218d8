source [file join [file dirname [info script]] ../../compact/port_buffers.tcl]

hold_port_buffers 1
source $::env(FLOW_SCRIPTS)/cts_post.tcl
hold_port_buffers 0
