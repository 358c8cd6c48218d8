# trial Q: trial M with the way-pair channels at 20 um, for the gather gates beside the row gap
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_PAIR_CHANNEL = 20.0
