# trial T: trial R with the compact's one stack in four
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_r.mk
export MACRO_STACK_KEEP_EVERY = 4
