source [file join [file dirname [info script]] floorplan.tcl]
source $::env(FLOW_SCRIPTS)/register_regions.tcl
