# trial F: trial E with the row gap kept free of cells
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_e.mk
export DATA_ROW_GAP_ROWS = 0
