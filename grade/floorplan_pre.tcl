source $::env(FLOW_SCRIPTS)/dont_use.tcl

# Every repair keeps the ports' own buffers. Setup repair had rebuilt cones through three dma_rid
# input buffers, once at placement and once at the tree, which sign-off's port buffer check fails.
set_opt_config -keep_port_buffers 1
