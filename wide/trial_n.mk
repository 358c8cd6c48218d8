# trial N: trial M with the register regions 13 um wide, about 45% full
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_m.mk
export REGISTER_REGION_WIDTH = 13.0
