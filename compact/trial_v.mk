# trial V: trial M with the north row upside down and the south row upright, so that the read pins
# of the two rows lie at the block's south and north edges and the gathered reads cross in two
# bands; the south channel and the north strip carry them
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_SOUTH_FLIP = 0
export DATA_NORTH_FLIP = 1
export DATA_ROW_GAP = 4.0
