# trial AB: trial AA without the placement padding, which cost Y about 30 ps of setup at global routing
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_SOUTH_FLIP = 0
export DATA_NORTH_FLIP = 1
export DATA_ROW_GAP = 6.5
export DATA_EAST_CHANNEL = 22.0
