# trial G: trial F without the cut mouths, since the gather gates of the upside-down south row
# belong between the facing read pins
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_SOUTH_FLIP = 1
export DATA_SOUTH_CHANNEL_ROWS = 0
export DATA_MOUTH_DEPTH = 0
