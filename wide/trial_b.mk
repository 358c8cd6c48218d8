# trial B: the victim column mirrored, its pins east toward the write-back column
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_MIRRORED = 0 0 1
