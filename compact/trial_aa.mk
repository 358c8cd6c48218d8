# trial AA: trial Y with a row gap of 6.5 um, where Y's overflow after repair runs along the gap
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_SOUTH_FLIP = 0
export DATA_NORTH_FLIP = 1
export DATA_ROW_GAP = 6.5
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export DATA_EAST_CHANNEL = 22.0
