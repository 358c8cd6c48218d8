# trial G: trial F with 1.5 um wider channels, taken from the east band's slack
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_f.mk
export DATA_CHANNELS = 19.5 19.5 19.5
