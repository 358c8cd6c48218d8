# trial W: trial V with one site of padding on each side of every cell in placement, where the
# remaining overflow sits on the densest cells of the row gap and the bands' edges
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_SOUTH_FLIP = 0
export DATA_NORTH_FLIP = 1
export DATA_ROW_GAP = 4.0
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
