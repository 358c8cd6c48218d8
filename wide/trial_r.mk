# trial R: trial O with 1.5 um wider channels
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_o.mk
export DATA_CHANNELS = 19.5 19.5 19.5
