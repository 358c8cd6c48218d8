# trial Q: trial P with 1.5 um wider channels, where the last vertical overflow sat above the
# channel mouths of the inner columns
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_p.mk
export DATA_CHANNELS = 19.5 19.5 19.5
