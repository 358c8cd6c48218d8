# trial J: trial L with the SRAMs clocked two buffer stages ahead of the registers, for the hold of
# their data inputs
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_SOUTH_FLIP = 1
export DATA_SOUTH_CHANNEL_ROWS = 0
export DATA_ROW_GAP = 8.64
export MACRO_CLOCK_ADVANCE = 1
