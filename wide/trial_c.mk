# trial C: trial B with wider register regions and a channel between them and the tag pins
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_MIRRORED = 0 0 1
export DATA_CHANNELS = 18.0 18.0 18.0
export WEST_BAND_WIDTH = 50.0
export TAG_X = 30.0
export REGISTER_REGION_WIDTH = 24.0
