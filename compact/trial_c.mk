# trial C: trial B with the south channel doubled, for the horizontal runs under the south row's read pins
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_SOUTH_CHANNEL = 8.64
