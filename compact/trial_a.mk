# trial A: the released arrangement of the data block in the compact outline
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_PAIR_CHANNEL = 15.0
export DATA_MOUTH_DEPTH = 0
export MACRO_PLACE_HALO = 0.4 0.54
export MACRO_ROWS_HALO_X = 0.4
