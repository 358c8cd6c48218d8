# trial F: trial D with the south channel kept for routing alone, since random logic placed there
# took its horizontal tracks
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_SOUTH_FLIP = 1
export DATA_SOUTH_CHANNEL_ROWS = 0
