# trial D: trial C with every column's pins west
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_c.mk
export DATA_MIRRORED = 0 0 0
