# trial H: trial F with the channels of the inner columns 2 um wider and 6 um pin strips
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_f.mk
export DATA_CHANNELS = 18.0 20.0 20.0
export PIN_STRIP_WIDTH = 6.0
