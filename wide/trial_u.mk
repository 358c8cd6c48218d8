# trial U: trial T with the channel mouths 6 um deep, where the last vertical overflow sat at the
# top of a 4 um mouth
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_t.mk
export WIDE_MOUTH_DEPTH = 6.0
