# trial M: trial K with a repeater halfway to each SRAM's clock buffer, both fed 3 buffer
# stages ahead of the registers
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_SOUTH_FLIP = 1
export DATA_SOUTH_CHANNEL_ROWS = 0
export DATA_ROW_GAP = 8.64
export SCAN_GATED_ORDER = 1
export MACRO_CLOCK_ADVANCE = 2
