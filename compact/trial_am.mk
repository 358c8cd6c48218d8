# trial AM: run 69's floorplan with the response register and the update buffer and register placed
# by plan beside the tcp pins, as the wide-memory derivative places them
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/compact/floorplan_regions.tcl
export REGISTER_REGIONS = 1
export RESPONSE_REGION_PATTERNS = u_pipe.response_register*
export REGISTER_REGION_WIDTH = 11.0
export REGISTER_REGION_BOTTOM = 2.16
export REGISTER_REGION_SPLIT = 87.5
export REGISTER_REGION_TOP = 178.0
