# trial E: trial D with the row gap widened to 6.48 um, the south channel narrowed to 2.16 um
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_d.mk
export DATA_ROW_GAP = 6.48
export DATA_SOUTH_CHANNEL = 2.16
