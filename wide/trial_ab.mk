# trial AB: the settings of wide/config.mk with the victim column's channel 2 um wider, taken from
# the west band with the tags 2 um further west
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_CHANNELS = 21.5 21.5 23.5
export WEST_BAND_WIDTH = 42.0
export TAG_X = 22.0
