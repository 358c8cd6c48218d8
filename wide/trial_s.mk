# trial S: trial R with one supply stack in three kept along each strap over the macros, where the
# last overflow sat on M6 over the data macros' pin side
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_r.mk
export MACRO_STACK_KEEP_EVERY = 3
