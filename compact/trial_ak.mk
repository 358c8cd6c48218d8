# trial AK: trial AJ with the row gap widened by one step of the macro grid, from 4.58 to 6.74 um,
# where the nets across the gap took up to 77% of its tracks in run 59
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export WRITE_BACK_SPACING = 0.0
export WRITE_BACK_ROW_GAP = 1
export ECO_REGION_SHARED = 1
export DATA_ROW_GAP = 6.72
BAND_DENSITY_LIMIT = 60
