# trial AE: trial AC with no cells in the row gap of 4.0 um, whose own cells took the horizontal tracks
# where AC's first route kept one track of overflow
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_SOUTH_FLIP = 0
export DATA_NORTH_FLIP = 1
export DATA_ROW_GAP = 4.0
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export DATA_EAST_CHANNEL = 22.0
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export REPAIR_FULL_ROUTE = 1
export DATA_ROW_GAP_ROWS = 0
