# trial O: trial M with no cells in the row gap of 8.64 um, which the gathered reads and the
# write records cross
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_SOUTH_FLIP = 1
export DATA_SOUTH_CHANNEL_ROWS = 0
export DATA_ROW_GAP = 8.64
export DATA_ROW_GAP_ROWS = 0
export SCAN_GATED_ORDER = 1
export MACRO_CLOCK_ADVANCE = 2
