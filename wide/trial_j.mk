# trial J: trial I with 1.5 um wider channels
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_i.mk
export DATA_CHANNELS = 19.5 19.5 19.5
