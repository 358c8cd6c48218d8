# trial AL: the compact's settings with release 1.3's east band, the write-back column stepped and
# the ECO region kept for the spare pool, to set beside the band plan of trial AJ
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export WRITE_BACK_SPACING = 1.0
export WRITE_BACK_ROW_GAP = 0
export ECO_REGION_SHARED = 0
