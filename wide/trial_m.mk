# trial M: trial K with the channel mouths at the row gap kept free of cells 4 um deep
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_k.mk
export WIDE_MOUTH_DEPTH = 4.0
