# trial D: trial B with the south row upside down, so that the read pins of both rows face the row gap
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_SOUTH_FLIP = 1
