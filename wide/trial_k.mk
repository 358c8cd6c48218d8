# trial K: trial F with the register regions cut to 11 um, about 55% full, so that the cells about
# them may use the rest of the band
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_f.mk
export REGISTER_REGION_WIDTH = 11.0
