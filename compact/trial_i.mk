# trial I: trial F with a row gap of 8.64 um, for the horizontal runs of the victim column's gather
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_SOUTH_FLIP = 1
export DATA_SOUTH_CHANNEL_ROWS = 0
export DATA_ROW_GAP = 8.64
