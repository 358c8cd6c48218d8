# trial AA: the settings of wide/config.mk (trial X's, one stack in four) with the victim column
# mirrored, its pins east toward the migration buffers and the write-back column, since the last
# overflow sat in the victim column's channel west of its pins, which all its reads and writes
# cross to and from the east band
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_MIRRORED = 0 0 1
