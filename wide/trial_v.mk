# trial V: trial U with 1 um wider channels, taken from the west band with the tags 3 um further west
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_u.mk
export DATA_CHANNELS = 20.5 20.5 20.5
export WEST_BAND_WIDTH = 47.0
export TAG_X = 27.0
