# trial X: trial W with 1 um wider channels, so that the channels keep their cell area, taken from
# the west band with the tags 3 um further west
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_w.mk
export DATA_CHANNELS = 21.5 21.5 21.5
export WEST_BAND_WIDTH = 44.0
export TAG_X = 24.0
