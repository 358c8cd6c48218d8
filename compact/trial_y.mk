# trial Y: trial W with the victim pair's channel at 22 um, where W's overflow after repair sits
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_SOUTH_FLIP = 0
export DATA_NORTH_FLIP = 1
export DATA_ROW_GAP = 4.0
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export DATA_EAST_CHANNEL = 22.0
