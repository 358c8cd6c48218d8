# trial E: trial D with the south row on the core edge, since its read pins face the row gap, and
# the height of the south channel given to the row gap
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_SOUTH_FLIP = 1
export DATA_SOUTH_CHANNEL = 0
export DATA_ROW_GAP = 8.32
