# trial P: trial O with the regions 8 um wide
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_o.mk
export REGISTER_REGION_WIDTH = 8.0
