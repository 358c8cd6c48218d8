# trial Z: trial M with the victim pair's channel at 22 um, where M's overflow sits beside it
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_EAST_CHANNEL = 22.0
