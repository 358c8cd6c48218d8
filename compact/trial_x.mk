# trial X: trial M with one site of padding on each side of every cell in placement, where the
# remaining overflow sits on the densest cells of the row gap
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
