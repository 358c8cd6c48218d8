# trial K: trial L with each chain entering the leaves behind one clock gate as one group
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_SOUTH_FLIP = 1
export DATA_SOUTH_CHANNEL_ROWS = 0
export DATA_ROW_GAP = 8.64
export SCAN_GATED_ORDER = 1
