source $::env(FLOW_SCRIPTS)/m7_reserve.tcl
source $::env(FLOW_SCRIPTS)/macro_vias.tcl
source $::env(FLOW_SCRIPTS)/mesh_stacks.tcl
source $::env(FLOW_SCRIPTS)/narrow_macro_grid.tcl
